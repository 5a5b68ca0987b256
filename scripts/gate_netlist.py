# -----------------------------------------------------------------------------
# gate_netlist.py
# Kit models and delayed flop outputs for Icarus
# -----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess

CLOCK_TO_Q_NS = 0.1
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The kit's flop models switch Q in the same time step as their clock. A flop
# behind a clock buffer or gate sees its edge a few events later and would
# take the new value of a flop on an earlier branch, so every flop's Q is
# delayed by a fixed clock-to-output time.
FLOP_OUTPUT = re.compile(r"(\bsg13g2_\w*df\w*\s+(?:\\\S+|\w+)\s*\([^;]*?\.Q\()\s*([^()]*?)\s*\)")


def kit_models(fail):
    """The kit's cell and SRAM models, once Icarus 13 and the kit are found."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    # Icarus 12 leaves the delayed signals of the models' timing checks
    # undriven, so every flop holds X. Version 13 copies the clock and data.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        fail(f"{shutil.which('iverilog')} is older than Icarus 13")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    return [
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{SRAM}.v",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


def delay_flop_outputs(text, prefix):
    """The netlist text with each flop's Q behind a delayed wire, and the count."""
    delayed = []

    def rename(match):
        if not match.group(2):
            return match.group(0)
        wire = f"{prefix}_{len(delayed)}"
        delayed.append((wire, match.group(2)))
        return f"{match.group(1)}{wire})"

    text = FLOP_OUTPUT.sub(rename, text)
    if not delayed:
        return text, 0
    header_end = text.index(");", text.index("module")) + 2
    ending = text.rindex("endmodule")
    wires = "".join(f" wire {wire};\n" for wire, _ in delayed)
    assigns = "".join(f" assign #{CLOCK_TO_Q_NS} {net} = {wire};\n" for wire, net in delayed)
    return text[:header_end] + "\n" + wires + text[header_end:ending] + assigns + text[ending:], len(delayed)
