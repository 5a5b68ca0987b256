#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# filter_sizes.sh
# Guided filter cells by sub-unit
# -----------------------------------------------------------------------------

set -euo pipefail

PROJECT=${PROJECT:-$(cd "$(dirname "$0")/.." && pwd)}
OUT=${OUT:-$PROJECT/build/sizes}
COMMIT=${COMMIT:-HEAD}
THREADS=${THREADS:-4}

LIB_CELLS=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ---- RTL snapshot -----------------------------------------------------------

# Sizes belong to a commit, so the RTL is taken from git, not from the checkout
mkdir -p "$OUT"
rm -rf "$OUT/rtl"
git -C "$PROJECT" archive "$COMMIT" rtl | tar -x -C "$OUT"
RTL=$OUT/rtl

# Synthesis exactly as the flow runs it, one design per folder
synthesize() {
  local dir=$1 config=$2
  shift 2
  rm -rf "$dir"
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$config" NUM_CORES="$THREADS" \
    WORK_HOME="$dir" RESULTS_DIR="$dir" LOG_DIR="$dir/logs" \
    REPORTS_DIR="$dir/reports" OBJECTS_DIR="$dir/objects" \
    "$@" "$dir/1_2_yosys.v" > "$dir.log" 2>&1
}

# Cells without buffers, as flow/cell_count.tcl counts them but without the
# hierarchy markers that a plain flatten leaves
count() {
  local netlist=$1 top=$2
  yosys -q -p "read_liberty -lib $LIB_CELLS; read_liberty -lib $LIB_SRAM; \
    read_verilog $netlist; hierarchy -top $top; delete t:sg13g2_buf_*; \
    setattr -mod -unset keep_hierarchy *; flatten -noscopeinfo; \
    tee -q -o $netlist.stat stat"
  printf '%s %s\n' "$(grep -oP '\d+(?= cells)' "$netlist.stat" | head -1)" \
                   "$(grep -oP '\d+(?=\s+sg13g2_dfrbpq_1)' "$netlist.stat" || echo 0)"
}

# ---- Top synthesis ----------------------------------------------------------

TOP=$OUT/top
synthesize "$TOP" "$PROJECT/flow/cabrera_hist/config.mk" \
  SDC_FILE="$PROJECT/flow/sdc/cabrera_hist_func.sdc" \
  VERILOG_FILES="$(ls "$RTL"/lib/*.sv "$RTL"/quad/*.sv "$RTL"/top/*.sv | tr '\n' ' ')"

yosys -q -c "$PROJECT/flow/cell_count.tcl" -- cabrera_hist "$TOP/1_2_yosys.v" \
  "$TOP/cell_count.txt" "$LIB_CELLS" "$LIB_SRAM"
grep -E '^(unit|u_filter)' "$TOP/cell_count.txt"

# Per-module counts and the filter's own module as JSON
yosys -q -p "read_liberty -lib $LIB_CELLS; read_liberty -lib $LIB_SRAM; \
  read_verilog $TOP/1_2_yosys.v; hierarchy -top cabrera_hist; \
  select -module guided_filter\$cabrera_hist.u_filter; \
  write_json -selected $TOP/guided_filter.json; select -clear; \
  delete t:sg13g2_buf_*; tee -q -o $TOP/module_stat.txt stat; \
  setattr -mod -unset keep_hierarchy *; flatten; \
  tee -q -o $TOP/flat_filter.txt stat cabrera_hist/c:u_filter.*"
grep -E 'cells|scopeinfo' "$TOP/flat_filter.txt"

# ---- Cone split of guided_filter --------------------------------------------

cat > "$OUT/cone_split.py" <<'EOF'
import collections
import json
import re
import sys

netlist, module_stat, report = sys.argv[1:4]
module = next(iter(json.load(open(netlist))['modules'].values()))
cells = module['cells']

parts = {
    'wide multiplier':        'wide_x wide_y wide_part wide_result',
    'narrow multiplier':      'narrow_x narrow_y multiply_result',
    'squarers':               'square_in square_sum u_window_ii.column',
    'first column sums':      'near_sum far_sum depth_sum product_first u_window_i.column '
                              'u_window_p.column u_window_ip.column',
    'window copies':          'sum_i_first sum_i_second sum_i_third sum_p_first sum_p_second '
                              'sum_p_third sum_p_fourth sum_ii_first',
    'variance and covariance':'covariance level divisor covariance_magnitude '
                              'covariance_negative eps_term',
    'offset and output':      'slope_magnitude slope_negative slope offset mean_offset '
                              'mean_slope_negative value_index value_low value_high '
                              'value_limits value value_odd value_even',
    'second column sums':     'smooth_word column_a column_b u_window_a.column u_window_b.column',
    'LB0 control':            'lb0_a_men lb0_a_wen lb0_a_ren lb0_a_addr lb0_a_din '
                              'landing_request landing tap_word near_code_next far_code_next '
                              'guide_word guide_hold near_code far_code int_word int_pending '
                              'depth_queue depth_count pair_pending pair_address pair_last '
                              'u_gate_code_load.enable u_gate_group.enable',
    'LB1 control':            'smooth_read smooth_write lb1_a_addr lb1_b_addr',
    'stage tags':             'stage_valid stage_pass stage_column',
}
part_of = {name: part for part, names in parts.items() for name in names.split()}

# Operand registers only select values that other parts compute
operands = {'wide_x', 'wide_y', 'narrow_x', 'narrow_y', 'square_in'}
selects = {'cycle', 'init_count'}


def register(name):
    name = re.sub(r'\$.*', '', name)
    name = re.sub(r'\[\d+\]', '', name)
    return name.replace('g_tap.word', 'tap_word')


def is_flop(cell):
    return 'dfr' in cell['type']


def is_logic(cell):
    kind = cell['type']
    return kind.startswith('sg13g2_') and not is_flop(cell) and 'tie' not in kind \
        and 'lgcp' not in kind


driver = {}
loads = collections.defaultdict(list)
for name, cell in cells.items():
    for pin, bits in cell['connections'].items():
        for bit in bits:
            if isinstance(bit, str):
                continue
            if cell['port_directions'][pin] == 'input':
                loads[bit].append((name, pin))
            else:
                driver[bit] = name
port_bits = {bit: name for name, port in module['ports'].items() for bit in port['bits']}


def flop_name(name, cell):
    if not name.startswith('_'):
        return register(name)
    q = cell['connections']['Q'][0]
    return next(register(net) for net, info in module['netnames'].items() if q in info['bits'])


endpoint = {}
for name, cell in cells.items():
    if is_flop(cell):
        endpoint[name] = flop_name(name, cell)
    elif not cell['type'].startswith('sg13g2_'):
        endpoint[name] = name

sys.setrecursionlimit(100000)
sink_memo = {}
source_memo = {}


def sinks(name):
    if name not in sink_memo:
        found = set()
        cell = cells[name]
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] != 'output':
                continue
            for bit in bits:
                if bit in port_bits and module['ports'][port_bits[bit]]['direction'] == 'output':
                    found.add('port.' + port_bits[bit])
                for load, load_pin in loads[bit]:
                    if is_logic(cells[load]):
                        found |= sinks(load)
                    elif is_flop(cells[load]):
                        if load_pin == 'D':
                            found.add(endpoint[load])
                    else:
                        found.add(endpoint[load] + '.' + load_pin)
        sink_memo[name] = found
    return sink_memo[name]


def sources(name):
    if name not in source_memo:
        found = set()
        cell = cells[name]
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] != 'input':
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if bit not in driver:
                    found.add('port.' + port_bits.get(bit, '?'))
                    continue
                origin = driver[bit]
                if is_logic(cells[origin]):
                    found |= sources(origin)
                elif origin in endpoint:
                    found.add(endpoint[origin] if is_flop(cells[origin]) else endpoint[origin] + '.out')
        source_memo[name] = found
    return source_memo[name]


# A cell that only feeds operand registers and does not see the select is
# operand arithmetic, counted with the part whose value it forms
def operand_owner(found):
    if found & {'sum_p_fourth', 'slope_negative', 'u_window_a.out'}:
        return 'offset and output'
    if found & {'guide_word', 'guide_hold'}:
        return 'LB0 control'
    return None


share = collections.defaultdict(float)
flops = collections.Counter()
counted = 0
for name, cell in cells.items():
    kind = cell['type']
    if kind.startswith('sg13g2_buf') or not kind.startswith('sg13g2_'):
        continue
    counted += 1
    if is_flop(cell):
        part = part_of.get(endpoint[name], 'control')
        share[part] += 1
        flops[part] += 1
        continue
    if not is_logic(cell):
        share['control'] += 1
        continue
    found = sinks(name)
    if found - operands:
        found = found - operands
    elif not (sources(name) & selects) and operand_owner(sources(name)):
        share[operand_owner(sources(name))] += 1
        continue
    owners = {part_of.get(sink, 'control') for sink in found} or {'control'}
    for owner in owners:
        share[owner] += 1 / len(owners)

if abs(sum(share.values()) - counted) > 0.5:
    sys.exit(f'cone split lost cells: {sum(share.values()):.1f} of {counted}')

# Submodules from the per-module statistics
stat = open(module_stat).read()
local = {}
for name, body in re.findall(r'=== (\S+) ===(.*?)(?====|\Z)', stat, re.S):
    match = re.search(r'(\d+) cells', body)
    local[name] = (int(match.group(1)) if match else 0,
                   sum(int(n) for n in re.findall(r'(\d+)\s+sg13g2_dfr\w+', body)))

rows = []
for part, pattern in [('divider', r'u_filter\.u_divider$'),
                      ('first window sums', r'u_filter\.u_window_(i|ii|p|ip)$'),
                      ('second window sums', r'u_filter\.u_window_(a|b)$'),
                      ('sender', r'u_filter\.u_sender'),
                      ('clock gates', r'clock_gate\$cabrera_hist\.u_filter\.(g_|u_gate)'),
                      ('line buffer macros', r'sram_2p_512x32\$cabrera_hist\.u_filter')]:
    hits = [value for key, value in local.items() if re.search(pattern, key)]
    rows.append((part, sum(h[0] for h in hits), sum(h[1] for h in hits), 'module'))
# Largest remainder, so the parts add up to the module exactly
whole = {part: int(value) for part, value in share.items()}
spare = counted - sum(whole.values())
for part in sorted(share, key=lambda part: whole[part] - share[part])[:spare]:
    whole[part] += 1
for part in share:
    rows.append((part, whole[part], flops[part], 'cone'))

total = sum(row[1] for row in rows)
with open(report, 'w') as out:
    out.write(f"{'part':26s} {'cells':>7s} {'flops':>6s} {'share':>6s}  method\n")
    for part, number, registers, method in sorted(rows, key=lambda row: -row[1]):
        out.write(f"{part:26s} {number:7d} {registers:6d} {100 * number / total:5.1f}%  {method}\n")
    out.write(f"{'total':26s} {total:7d} {sum(row[2] for row in rows):6d}\n")
EOF
python3 "$OUT/cone_split.py" "$TOP/guided_filter.json" "$TOP/module_stat.txt" "$OUT/filter_parts.txt"
cat "$OUT/filter_parts.txt"

# ---- Multiplier wrappers ----------------------------------------------------

WRAP=$OUT/wrappers
mkdir -p "$WRAP"
echo 'create_clock -name clk_core -period 8.510 [get_ports clk]' > "$WRAP/clock.sdc"
cat > "$WRAP/config.mk" <<EOF
include $PROJECT/flow/common.mk
export DESIGN_NAME     = \$(WRAPPER)
export DESIGN_NICKNAME = \$(WRAPPER)
export VERILOG_FILES   = $WRAP/\$(WRAPPER).sv
export SDC_FILE        = $WRAP/clock.sdc
EOF

# Copies of guided_filter.sv, wide operands and slices
cat > "$WRAP/size_wide.sv" <<'EOF'
module size_wide (
  input  logic        clk,
  input  logic [1:0]  cycle,
  input  logic [12:0] window_i_next,
  input  logic [20:0] window_p_next,
  input  logic [7:0]  guide_next,
  input  logic [17:0] mean_slope_magnitude,
  input  logic [22:0] value_index,
  input  logic [22:0] offset_index,
  output logic [38:0] wide_result
);
  localparam logic [15:0] DIVIDE_25 = 16'd41943;
  logic [15:0] wide_x;
  logic [22:0] wide_y;
  logic [21:0] wide_part [4];
  always_ff @(posedge clk) begin
    unique case (cycle)
      2'd3: begin
        wide_x <= {3'd0, window_i_next};
        wide_y <= {2'd0, window_p_next};
      end
      2'd0: begin
        wide_x <= {8'd0, guide_next};
        wide_y <= {5'd0, mean_slope_magnitude};
      end
      2'd1: begin
        wide_x <= DIVIDE_25;
        wide_y <= value_index;
      end
      default: begin
        wide_x <= DIVIDE_25;
        wide_y <= offset_index;
      end
    endcase
  end
  always_ff @(posedge clk) begin
    wide_part[0] <= wide_x * wide_y[5:0];
    wide_part[1] <= wide_x * wide_y[11:6];
    wide_part[2] <= wide_x * wide_y[17:12];
    wide_part[3] <= 22'(wide_x * wide_y[22:18]);
    wide_result  <= {17'd0, wide_part[0]} + {11'd0, wide_part[1], 6'd0}
                  + {5'd0, wide_part[2], 12'd0} + {wide_part[3][20:0], 18'd0};
  end
endmodule
EOF

# Narrow operands and product
cat > "$WRAP/size_narrow.sv" <<'EOF'
module size_narrow (
  input  logic        clk,
  input  logic [1:0]  cycle,
  input  logic        load_eps,
  input  logic [15:0] eps,
  input  logic [10:0] far_sum,
  input  logic [15:0] far_code,
  input  logic [12:0] sum_i_third,
  input  logic [12:0] quotient,
  input  logic [12:0] sum_i_first,
  input  logic [10:0] near_total,
  input  logic [15:0] near_code,
  output logic [26:0] multiply_result
);
  localparam logic [12:0] EPS_SCALE = 13'd625;
  logic [12:0] narrow_x;
  logic [15:0] narrow_y;
  always_ff @(posedge clk) begin
    if (load_eps) begin
      narrow_x <= EPS_SCALE;
      narrow_y <= eps;
    end else begin
      unique case (cycle)
        2'd3: begin
          narrow_x <= {2'd0, far_sum};
          narrow_y <= far_code;
        end
        2'd0: begin
          narrow_x <= sum_i_third;
          narrow_y <= {3'd0, quotient};
        end
        2'd1: begin
          narrow_x <= sum_i_first;
          narrow_y <= {3'd0, sum_i_first};
        end
        default: begin
          narrow_x <= {2'd0, near_total};
          narrow_y <= near_code;
        end
      endcase
    end
  end
  always_ff @(posedge clk) begin
    multiply_result <= 27'(narrow_x * narrow_y);
  end
endmodule
EOF

# Squarers alone, then with the column sum of squares
cat > "$WRAP/size_square.sv" <<'EOF'
module size_square (
  input  logic        clk,
  input  logic [7:0]  square_next [2],
  output logic [15:0] square [2]
);
  logic [7:0] square_in [2];
  always_ff @(posedge clk) begin
    square_in[0] <= square_next[0];
    square_in[1] <= square_next[1];
  end
  assign square[0] = square_in[0] * square_in[0];
  assign square[1] = square_in[1] * square_in[1];
endmodule
EOF

cat > "$WRAP/size_square_sum.sv" <<'EOF'
module size_square_sum (
  input  logic        clk,
  input  logic [1:0]  cycle,
  input  logic [7:0]  square_next [2],
  output logic [18:0] square_column
);
  logic [7:0]  square_in [2];
  logic [15:0] square [2];
  logic [17:0] square_sum;
  always_ff @(posedge clk) begin
    square_in[0] <= square_next[0];
    square_in[1] <= square_next[1];
    if (cycle == 2'd2) begin
      square_sum <= square_sum + 18'(square[0]) + 18'(square[1]);
    end else begin
      square_sum <= 18'(square[0]) + 18'(square[1]);
    end
  end
  assign square[0]     = square_in[0] * square_in[0];
  assign square[1]     = square_in[1] * square_in[1];
  assign square_column = 19'(square_sum) + 19'(square[0]);
endmodule
EOF

: > "$OUT/wrappers.txt"
for wrapper in size_wide size_narrow size_square size_square_sum; do
  synthesize "$WRAP/$wrapper" "$WRAP/config.mk" WRAPPER=$wrapper
  echo "$wrapper $(count "$WRAP/$wrapper/1_2_yosys.v" $wrapper)" >> "$OUT/wrappers.txt"
done
cat "$OUT/wrappers.txt"

# ---- Variants of the filter -------------------------------------------------

# Each variant is a patched copy of the filter sources, synthesized with the
# filter as top. The difference to the unpatched copy is the saving.
VAR=$OUT/variants
mkdir -p "$VAR"
cat > "$VAR/config.mk" <<EOF
include $PROJECT/flow/common.mk
export DESIGN_NAME     = guided_filter
export DESIGN_NICKNAME = guided_filter
export VERILOG_FILES   = \$(wildcard $RTL/lib/*.sv) \$(wildcard $VAR/\$(VARIANT)/*.sv)
export SDC_FILE        = $WRAP/clock.sdc
EOF

cat > "$VAR/patch.py" <<'EOF'
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
edits = {
    'sender_two': [
        ('gf_sender.sv', 'localparam int ENTRIES = 3;', 'localparam int ENTRIES = 2;'),
    ],
    'guide_low': [
        ('guided_filter.sv',
         "assign guide_next = (position == 4'd0) ? guide_word[8 * stage_column[8][1:0] +: 8]\n"
         "                                          : guide_hold[8 * stage_column[8][1:0] +: 8];",
         "assign guide_next = (position == 4'd0) ? guide_word[7:0] : guide_hold[8 * step +: 8];"),
    ],
    'stage_low': [
        ('guided_filter.sv', 'logic [6:0]  stage_column [1:10];',
         'logic [6:0]  stage_column [1:10];\n  logic [6:0]  stage_column_q [1:10];\n'
         "  for (genvar k = 1; k < 11; k++) begin : g_stage_column\n"
         "    assign stage_column[k] = {stage_column_q[k][6:2], 2'(step - 2'(k))};\n"
         "  end"),
        ('guided_filter.sv',
         'stage_column[1] <= current_column;', 'stage_column_q[1] <= current_column;'),
        ('guided_filter.sv',
         'stage_column[k] <= stage_column[k - 1];', 'stage_column_q[k] <= stage_column_q[k - 1];'),
    ],
    'input_word': [
        ('guided_filter.sv', 'assign write_intensity = int_pending;',
         'assign write_intensity = int_valid;'),
        ('guided_filter.sv', 'request_data    = int_word;', 'request_data    = int_data;'),
        ('guided_filter.sv', "assign write_depth     = !int_pending && (depth_count != 2'd0);",
         "assign write_depth     = !int_valid && (depth_count != 2'd0);"),
    ],
    'covariance_33': [
        ('guided_filter.sv', 'logic signed [34:0] covariance;', 'logic signed [32:0] covariance;'),
        ('guided_filter.sv', "covariance <= 35'(window_ip) * 35'd25 - 35'(wide_result[33:0]);",
         "covariance <= 33'(window_ip) * 33'd25 - 33'(wide_result[32:0]);"),
        ('guided_filter.sv', 'covariance_negative  <= covariance[34];',
         'covariance_negative  <= covariance[32];'),
        ('guided_filter.sv', "covariance_magnitude <= covariance[34] ?",
         "covariance_magnitude <= covariance[32] ?"),
    ],
    'edge_shared': [
        ('gf_window.sv', '    edge_q     <= column_edge;\n', ''),
        ('gf_window.sv', '  // ---- History', '  assign edge_q = column_edge;\n\n  // ---- History'),
        ('guided_filter.sv', '  assign column_edge = edge_of(current_column);',
         '  logic [3:0] column_edge_q;\n  logic [3:0] product_edge_q;\n'
         '  always_ff @(posedge clk_push_column) column_edge_q <= edge_of(current_column);\n'
         '  always_ff @(posedge clk_push_product) product_edge_q <= edge_of(stage_column[1]);\n'
         '  assign column_edge = column_edge_q;'),
        ('guided_filter.sv', '.column_edge (edge_of(stage_column[1])),', '.column_edge (product_edge_q),'),
        ('guided_filter.sv', '  assign smooth_edge = edge_of(smooth_late[6:0]);',
         '  logic [3:0] smooth_edge_q;\n'
         '  always_ff @(posedge clk_push_smooth) smooth_edge_q <= edge_of(smooth_late[6:0]);\n'
         '  assign smooth_edge = smooth_edge_q;'),
    ],
    'previous_tags': [
        ('guided_filter.sv',
         "assign guide_pass  = (previous_group == 5'd0) ? previous_pass - 8'd1 : previous_pass;",
         "assign guide_pass  = (stage_column[4][6:2] == 5'd0) ? stage_pass[4] - 8'd1 : stage_pass[4];"),
        ('guided_filter.sv', "assign guide_group = previous_group - 5'd1;",
         "assign guide_group = stage_column[4][6:2] - 5'd1;"),
        ('guided_filter.sv', 'assign guide_valid = previous_valid &&', 'assign guide_valid = stage_valid[4] &&'),
    ],
}
edits['all'] = [edit for name in edits for edit in edits[name]]

# A wrong guide byte for three pixels of four, which the bench must reject
edits['guide_broken'] = [
    ('guided_filter.sv', ': guide_hold[8 * stage_column[8][1:0] +: 8];', ': guide_hold[7:0];'),
]

for name in sys.argv[2:]:
    for file, old, new in edits[name]:
        path = folder / file
        text = path.read_text()
        count = text.count(old)
        if count == 0:
            sys.exit(f'{name}: text not found in {file}: {old[:60]}')
        path.write_text(text.replace(old, new))
EOF

# Logic inside guided_filter itself maps about 1% differently from one run to
# the next, so only variants that change a submodule give a usable figure
VARIANTS=${VARIANTS:-base sender_two}

: > "$OUT/variants.txt"
for variant in $VARIANTS; do
  rm -rf "$VAR/$variant"
  mkdir -p "$VAR/$variant"
  cp "$RTL"/top/guided_filter.sv "$RTL"/top/gf_*.sv "$VAR/$variant"
  if [ "$variant" != base ]; then
    python3 "$VAR/patch.py" "$VAR/$variant" "$variant"
  fi
  synthesize "$VAR/run_$variant" "$VAR/config.mk" VARIANT=$variant
  netlist=$VAR/run_$variant/1_2_yosys.v
  yosys -q -p "read_liberty -lib $LIB_CELLS; read_liberty -lib $LIB_SRAM; \
    read_verilog $netlist; hierarchy -top guided_filter; delete t:sg13g2_buf_*; \
    tee -q -o $netlist.modules stat"
  {
    echo "$variant total $(count "$netlist" guided_filter)"
    python3 - "$netlist.modules" <<'EOF2'
import re
import sys
for name, body in re.findall(r'=== (\S+) ===(.*?)(?====|\Z)', open(sys.argv[1]).read(), re.S):
    match = re.search(r'(\d+) cells', body)
    if match and int(match.group(1)) > 10:
        print(f'  {name.split(".")[-1]:16s} {match.group(1)}')
EOF2
  } >> "$OUT/variants.txt"
done
cat "$OUT/variants.txt"

# ---- Bench on the candidates ------------------------------------------------

# With BENCH=1 the top bench runs on the unpatched filter, on all patches
# together and on a broken guide select, with probes for the invariants that
# the patches rely on
if [ "${BENCH:-0}" = 1 ]; then
  SIM=$OUT/bench
  rm -rf "$SIM"
  mkdir -p "$SIM"
  SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

  cat > "$SIM/cells.sv" <<'EOF'
`timescale 1ns/1ps
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
module sg13g2_inv_4 (output Y, input A);
  assign Y = ~A;
endmodule
EOF

  cat > "$SIM/probe.py" <<'EOF'
import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / 'guided_filter.sv'
text = path.read_text()
probe = '''
  int frame_cycles = 0;
  always @(posedge clk) begin
    if (frame_start) frame_cycles <= 0;
    else if (frame_open) frame_cycles <= frame_cycles + 1;
    if (sender_done) $display("PROBE frame cycles %0d", frame_cycles + 1);
    if (rst_n) begin
      for (int k = 1; k <= 10; k++) begin
        if (stage_valid[k] && (stage_column[k][1:0] != 2'(step - 2'(k))))
          $display("PROBE FAIL stage_column %0d at %t", k, $time);
      end
      if (previous_valid != stage_valid[4])
        $display("PROBE FAIL previous_valid at %t", $time);
      if (previous_valid && ((previous_pass != stage_pass[4]) || (previous_group != stage_column[4][6:2])))
        $display("PROBE FAIL previous tag at %t", $time);
      if (advance && (cycle == 2'd0) && (position != 4'd0) && stage_valid[8] && (stage_column[8][1:0] == 2'd0))
        $display("PROBE FAIL guide byte at %t", $time);
    end
  end

'''
end = text.rindex('endmodule')
path.write_text(text[:end] + probe + text[end:])
EOF

  tests=$(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$PROJECT/designs/cabrera_hist.json'))['bench']['plusargs']))")
  : > "$OUT/bench.txt"
  for variant in base all guide_broken; do
    rm -rf "$SIM/rtl_$variant"
    cp -r "$RTL" "$SIM/rtl_$variant"
    if [ "$variant" != base ]; then
      python3 "$VAR/patch.py" "$SIM/rtl_$variant/top" $variant
    fi
    python3 "$SIM/probe.py" "$SIM/rtl_$variant/top"
    verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique \
      --top-module cabrera_hist_tb --Mdir "$SIM/obj_$variant" -o bench --build-jobs "$THREADS" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
      "$SIM/rtl_$variant"/lib/*.sv "$SIM/rtl_$variant"/quad/*.sv "$SIM/rtl_$variant"/top/*.sv \
      "$SRAM_MODELS/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$SIM/cells.sv" "$PROJECT/tb/cabrera_hist_tb.sv" > "$SIM/build_$variant.log" 2>&1
    for test in $tests; do
      log=$SIM/${variant}_$test.log
      (cd "$PROJECT" && "$SIM/obj_$variant/bench" +test=$test > "$log" 2>&1) || true
      printf '%-5s %-11s %s, %s probe failures, frame cycles %s\n' "$variant" "$test" \
        "$(grep -oE 'BENCH (PASS|FAIL)' "$log" || echo 'no verdict')" \
        "$(grep -c 'PROBE FAIL' "$log" || true)" \
        "$(grep -oP '(?<=PROBE frame cycles )\d+' "$log" | sort -u | tr '\n' ' ')" >> "$OUT/bench.txt"
    done
  done
  cat "$OUT/bench.txt"
fi
