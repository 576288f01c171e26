#!/usr/bin/env python3
# ============================================================================
# new_logic_mutants.py   Hand-made mutants of release 1.4's new logic
# ============================================================================
"""Usage: SIM="simulator command" new_logic_mutants.py WORK_DIR

Each mutant is one line of rtl/ changed in a copy under WORK_DIR and run
through every bench run of designs/mxu_tile.json. A run that fails, or
times out, catches the mutant. Exits 1 if any mutant survives, or if a
mutated line is not found exactly once.
"""

import concurrent.futures as cf
import json
import os
import shlex
import shutil
import subprocess
import sys

if len(sys.argv) != 2 or not os.environ.get("SIM"):
    raise SystemExit(__doc__)
WORK = sys.argv[1]
SIM = shlex.split(os.environ["SIM"])
RO = 'mxu_result_out.v'; RN = 'mxu_ring_node.v'
WL = "      word_large[word]    = (res_data[32*word+27 +: 4] == 4'hF);"
BL = "  assign beat_large    = res_valid & res_ready & (word_large != 4'd0);"
CM = "  wire [2:0] clear_mask      = {3{clear_nonfinite}} & command_data[2:0];"
RS = "      nonfinite <= 3'b000;"
ST = "      nonfinite <= (nonfinite & ~clear_mask) | {result_large, result_infinity, result_nan};"
RD = "      default: core_read_data = {5'd0, nonfinite};"
RV = "  localparam [7:0] REVISION_VALUE       = 8'h03;"
M = []
for k in range(4):
    c = 0xF ^ (1 << k)
    M.append(("compare constant bit %d inverted" % k, RO, WL, WL.replace("4'hF", "4'h%X" % c)))
for w in range(4):
    for v in (0, 1):
        M.append(("word_large[%d] stuck at %d" % (w, v), RO, BL,
                  BL.replace("(word_large != 4'd0)", "((word_large & 4'b%s) | 4'b%s) != 4'd0" % (
                      ''.join('0' if i == w else '1' for i in range(3, -1, -1)),
                      ''.join(str(v) if i == w else '0' for i in range(3, -1, -1))))))
M += [("res_valid stuck at 1 in beat_large", RO, BL, BL.replace("res_valid & ", "")),
      ("res_ready stuck at 1 in beat_large", RO, BL, BL.replace("res_ready & ", "")),
      ("res_valid stuck at 0 in beat_large", RO, BL, BL.replace("res_valid &", "1'b0 &")),
      ("word_large != 0 stuck at 1", RO, BL, BL.replace("(word_large != 4'd0)", "1'b1")),
      ("beat_large inverted", RO, BL, BL.replace("= res_valid", "= ~(res_valid").replace(";", ")")),
      ("clear_mask[2] stuck at 0", RN, CM, CM.replace("& command_data[2:0]", "& {1'b0, command_data[1:0]}")),
      ("clear_mask[2] stuck at 1", RN, CM, CM.replace("{3{clear_nonfinite}} & command_data[2:0]", "({3{clear_nonfinite}} & command_data[2:0]) | 3'b100")),
      ("command_data[2] inverted in clear_mask", RN, CM, CM.replace("command_data[2:0]", "(command_data[2:0] ^ 3'b100)")),
      ("clear_nonfinite stuck at 1 for bit 2", RN, CM, CM.replace("{3{clear_nonfinite}}", "{1'b1, {2{clear_nonfinite}}}")),
      ("reset of bit 2 inverted", RN, RS, RS.replace("3'b000", "3'b100")),
      ("result_large stuck at 0 in the set", RN, ST, ST.replace("result_large,", "1'b0,")),
      ("result_large stuck at 1 in the set", RN, ST, ST.replace("result_large,", "1'b1,")),
      ("nonfinite[2] inverted in the hold", RN, ST, ST.replace("(nonfinite & ~clear_mask)", "((nonfinite ^ 3'b100) & ~clear_mask)")),
      ("clear_mask[2] inverted in the hold", RN, ST, ST.replace("~clear_mask", "~(clear_mask ^ 3'b100)")),
      ("read bit 2 stuck at 0", RN, RD, RD.replace("{5'd0, nonfinite}", "{5'd0, 1'b0, nonfinite[1:0]}")),
      ("read bit 2 stuck at 1", RN, RD, RD.replace("{5'd0, nonfinite}", "{5'd0, 1'b1, nonfinite[1:0]}")),
      ("read bit 3 stuck at 1", RN, RD, RD.replace("{5'd0, nonfinite}", "{4'd0, 1'b1, nonfinite}"))]
for k in range(8):
    M.append(("REVISION bit %d inverted" % k, RN, RV, RV.replace("8'h03", "8'h%02X" % (3 ^ (1 << k)))))
# lost reset of bit 2
M.append(("reset of bit 2 lost", RN, RS + "\n    else\n" + ST,
          "      nonfinite[1:0] <= 2'b00;\n    else\n      nonfinite[1:0] <= (nonfinite[1:0] & ~clear_mask[1:0]) | {result_infinity, result_nan};\n    if (rst_n)\n      nonfinite[2] <= (nonfinite[2] & ~clear_mask[2]) | result_large;"))
runs = json.load(open('designs/mxu_tile.json'))['bench']['plusargs']
models = sorted([os.path.join('tb/sram', f) for f in os.listdir('tb/sram')] + [os.path.join('tb/cells', f) for f in os.listdir('tb/cells')])
def one(index):
    name, file, old, new = M[index]
    root = os.path.join(WORK, 'm%02d' % index)
    shutil.rmtree(root, ignore_errors=True); shutil.copytree('rtl', root + '/rtl')
    path = root + '/rtl/' + file
    text = open(path).read()
    assert text.count(old) == 1, name
    open(path, 'w').write(text.replace(old, new))
    caught = []
    for run in runs:
        cmd = SIM + ['tb/mxu_tile_tb.sv'] + \
              sorted(root + '/rtl/' + f for f in os.listdir(root + '/rtl')) + models + ['--top', 'mxu_tile_tb'] + run.split() + ['+period_ns=1.25']
        try:
            p = subprocess.run(cmd, capture_output=True, text=True, timeout=120)
            ok = p.returncode == 0 and 'BENCH PASS' in p.stdout
        except subprocess.TimeoutExpired:
            ok = False
        if not ok:
            caught.append(run.split()[0].replace('+test=', ''))
    return index, name, caught
with cf.ThreadPoolExecutor(4) as pool:
    results = sorted(pool.map(one, range(len(M))))
for index, name, caught in results:
    print('%-45s %s' % (name, ('caught by ' + ', '.join(caught)) if caught else 'SURVIVED'))
survivors = sum(1 for r in results if not r[2])
print('%d mutants, %d survived' % (len(results), survivors))
if survivors:
    sys.exit(1)
