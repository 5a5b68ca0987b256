#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# throughput.py
# Cycle model of the bank input FIFOs
# -----------------------------------------------------------------------------

from collections import deque

import numpy as np

import cabrera_model as model
import gen_cases

DEPTHS = range(4, 17)
LAGS   = range(0, 4)
EVENTS = 40000

ASSUMPTIONS = """\
Assumptions:
  - one event a cycle is offered, in order, and a stalled event blocks all behind it
  - each bank does one op a cycle; a gated event is two ops (histogram and intensity),
    an ungated one is one op, and an event with no op takes no FIFO entry
  - a FIFO entry is freed in the cycle that issues its last op
  - an event is accepted only if its bank's FIFO entries plus the events already
    accepted for that bank but not yet written into the FIFO (lag cycles of decode)
    stay within the depth
  - configuration as in quad_spread_uniform: random offsets 0 to 255, gate 0 to 1950,
    bin_shift 7 (about half of the events in the gate)"""


# ---- Workloads --------------------------------------------------------------

def op_stream(config, words):
    quad = model.Quad()
    for addr, data in config:
        quad.config_write(addr, data)
    stream = []
    for word in words:
        d = quad.decode(word)
        stream.append((d.bank, int(d.hist_update) + int(d.int_update)))
    return stream


def workloads():
    rng = np.random.default_rng(301)
    config = gen_cases.quad_spread_config(rng)
    hot_config = [(model.CFG_GATE, 4095 << 16), (model.CFG_BIN_SHIFT, 7)]
    return {
        'uniform random': op_stream(config, gen_cases.uniform_events(rng, EVENTS)),
        'runs of eight':  op_stream(config, gen_cases.run_events(rng, EVENTS // 8)),
        'hot zone':       op_stream(hot_config, gen_cases.hot_events(rng, 37, EVENTS // 4, 0, 4095)),
    }


# ---- Cycle model ------------------------------------------------------------

def simulate(stream, depth, lag):
    fifos    = [deque() for _ in range(model.BANKS)]
    credits  = [0] * model.BANKS
    decode   = deque([None] * lag)
    accepted = 0
    cycle    = 0
    first_stall = None

    while accepted < len(stream) or any(fifos) or any(decode):
        cycle += 1

        # Bank ops
        for bank in range(model.BANKS):
            if fifos[bank]:
                fifos[bank][0] -= 1
                if fifos[bank][0] == 0:
                    fifos[bank].popleft()
                    credits[bank] -= 1

        # Input with credit check
        entry = None
        if accepted < len(stream):
            bank, ops = stream[accepted]
            if ops == 0 or credits[bank] < depth:
                entry = (bank, ops) if ops else None
                accepted += 1
                if ops:
                    credits[bank] += 1
            elif first_stall is None:
                first_stall = accepted

        # Decode stages into the FIFOs
        decode.append(entry)
        entry = decode.popleft()
        if entry:
            fifos[entry[0]].append(entry[1])

    return len(stream) / cycle, first_stall


# ---- Report -----------------------------------------------------------------

def main():
    print(ASSUMPTIONS)
    print()
    streams = workloads()
    for name, stream in streams.items():
        print(f'{name}: events per cycle by FIFO depth, {len(stream)} events')
        print('lag  ' + ''.join(f'{depth:>7d}' for depth in DEPTHS))
        for lag in LAGS:
            rates = [simulate(stream, depth, lag)[0] for depth in DEPTHS]
            print(f'{lag:3d}  ' + ''.join(f'{rate:7.4f}' for rate in rates))
        print()

    print('hot zone: events accepted before the first stall, lag 0')
    print('depth ' + ''.join(f'{depth:>5d}' for depth in DEPTHS))
    print('      ' + ''.join(f'{simulate(streams["hot zone"], depth, 0)[1]:5d}' for depth in DEPTHS))


if __name__ == '__main__':
    main()
