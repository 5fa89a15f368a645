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

# Find where the controller reads the flag, and where the decoder's own hold path does
controller = eco.split(flag, lambda end: end.startswith("u_ctrl."))
others = eco.split(flag, lambda end: not end.startswith("u_ctrl."))
if not controller:
    sys.exit("eco1: the controller reads no convergence flag")
print(f"eco1: load pins of the flag: {len(controller)} in the controller, {len(others)} elsewhere", flush=True)
near = [eco.register("u_ctrl.iters[1]"), eco.register("u_ctrl.ldpc_parity_only")] + [pin for pin, _ in controller]

# Build converged = flag & ~early_iteration, where early_iteration = (iters < 2) & ~ldpc_parity_only
low_12 = eco.gate("nor2", {"A": iters[0], "B": iters[1]}, "iters_1_2_clear", near)
low_3 = eco.gate("nor2", {"A": iters[2], "B": parity_only}, "iters_3_parity_clear", near)
late = eco.gate("nand2", {"A": low_12, "B": low_3}, "after_second", near)
converged_n = eco.gate("nand2", {"A": flag, "B": late}, "converged_n", near)
nets = {True: converged_n}


def converged_net(inverted):
    if inverted not in nets:
        nets[inverted] = eco.gate("inv", {"A": converged_n}, "converged", near)
    return nets[inverted]


# Move the side with fewer pins. Where the controller has more, its buffers and inverters keep their
# drive: the flag's own loads take the new flag, and the other logic's pins go back to the old one,
# in the polarity that each read.
if len(controller) <= len(others):
    for pin, inverted in controller:
        eco.move(pin, converged_net(inverted))
else:
    # The new NAND2 reads the flag too, and keeps it
    moved = {pin.getId() for pin, _ in others}
    own = {inst.getId() for inst, _, _, _ in eco.used}
    for pin in eco.loads(flag):
        if pin.getId() not in moved and pin.getInst().getId() not in own:
            eco.move(pin, converged_net(False))
    for pin, inverted in others:
        if inverted and "flag_n" not in nets:
            nets["flag_n"] = eco.gate("inv", {"A": flag}, "flag_n", [pin for pin, _ in others])
        eco.move(pin, nets["flag_n"] if inverted else flag)

eco.route(args.output, os.path.dirname(os.path.abspath(args.report)))
eco.finish(args.output, args.report)
