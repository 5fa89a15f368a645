# Respin Change 1: no stop on convergence before the third global iteration

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco import Eco  # noqa: E402

parser = argparse.ArgumentParser(prog="change1.py")
parser.add_argument("input", help="routed database to change")
parser.add_argument("output", help="changed and routed database")
parser.add_argument("--report", required=True)
args = parser.parse_args()

eco = Eco("eco1", args.input, int(os.environ.get("THREADS", "4")))

# Find the controller's counters and the decoder's flag
flag = eco.q("u_ldpc.converged")
iters = [eco.q(f"u_ctrl.iters[{bit}]") for bit in (1, 2, 3)]
parity_only = eco.q("u_ctrl.ldpc_parity_only")

# Find where the controller reads the flag. The decoder's own hold path on the flag stays as it is.
points = eco.split(flag, lambda end: end.startswith("u_ctrl."))
if not points:
    sys.exit("eco1: the controller reads no convergence flag")
print(f"eco1: the controller reads the flag at {len(points)} pin{'s' * (len(points) != 1)}", flush=True)
near = [eco.register("u_ctrl.iters[1]"), eco.register("u_ctrl.ldpc_parity_only")] + [pin for pin, _ in points]

# Build converged = flag & ~early_iteration, where early_iteration = (iters < 2) & ~ldpc_parity_only
low_12 = eco.gate("nor2", {"A": iters[0], "B": iters[1]}, "iters_1_2_clear", near)
low_3 = eco.gate("nor2", {"A": iters[2], "B": parity_only}, "iters_3_parity_clear", near)
late = eco.gate("nand2", {"A": low_12, "B": low_3}, "after_second", near)
converged_n = eco.gate("nand2", {"A": flag, "B": late}, "converged_n", near)

# Move the controller's pins onto the new flag, in the polarity that each one read
converged = None
if any(not inverted for _, inverted in points):
    converged = eco.gate("inv", {"A": converged_n}, "converged", near)
for pin, inverted in points:
    eco.move(pin, converged_n if inverted else converged)

eco.route(args.output, os.path.dirname(os.path.abspath(args.report)))
eco.finish(args.output, args.report)
