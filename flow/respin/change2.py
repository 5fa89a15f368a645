# Respin Change 2: sticky decode-failure flag in IRQ_STATUS[1], ORed into irq

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco import Eco  # noqa: E402

parser = argparse.ArgumentParser(prog="change2.py")
parser.add_argument("input", help="routed database to change")
parser.add_argument("output", help="changed and routed database")
parser.add_argument("--report", required=True)
args = parser.parse_args()

eco = Eco("eco2", args.input, int(os.environ.get("THREADS", "4")))

# Find the register file's registers and the controller's status
irq_status = eco.register("u_regs.irq_status")
irq = eco.register("u_regs.irq")
rdata1 = eco.register("u_regs.s_axi_rdata[1]")
toggle_seen = eco.register("u_regs.toggle_seen")
done_toggle = eco.q("u_ctrl.done_toggle")
status_decoded = eco.q("u_ctrl.status_decoded")
write_index = {f"write_index_{bit}": eco.q(f"u_regs.write_index[{bit}]") for bit in range(6)}
read_index = {f"read_index_{bit}": eco.q(f"u_regs.read_index[{bit}]") for bit in range(6)}

# Take an aclk spare flop for the flag, on the reset of the register file. Its clock, scan enable
# and scan chain stay as they are.
flag = eco.take("flop", [irq_status, irq], "irq_failure", clock="aclk")
eco.connect(eco.pin(flag, "RESET_B"), eco.pin(irq_status, "RESET_B").getNet())
failure = eco.pin(flag, "Q").getNet()

# Set on a codeword that ends undecoded: done_event & ~status_decoded, with done_event taken from the
# completion logic of IRQ_STATUS[0] where it exists
near = [irq_status, toggle_seen]
done_event = eco.find(lambda toggle, seen: toggle ^ seen, {"toggle": done_toggle, "seen": eco.pin(toggle_seen, "Q").getNet()})
if done_event is None:
    done_event = (eco.gate("xor2", {"A": done_toggle, "B": eco.pin(toggle_seen, "Q").getNet()}, "done_event", near), False)
failure_event = eco.both(done_event, (status_decoded, True), "failure_event", near)

# Clear on a write of 1 to IRQ_STATUS[1]: write_ready & wstrb0 & write_index == 4 & wdata[1]
near = [irq_status] + [eco.register(f"u_regs.write_index[{bit}]") for bit in (0, 2, 4)]
literals = {name: (net, int(name == "write_index_2")) for name, net in write_index.items()}
literals |= {"write_ready": (eco.q("u_regs.write_ready"), 1), "wstrb0": (eco.q("u_regs.wstrb0"), 1),
             "wdata_1": (eco.q("u_regs.wdata[1]"), 1)}
clear = eco.conjunction(literals, "failure_clear", near)

# Keep the flag unless cleared, and let a set win
held = eco.both((failure, False), (clear[0], not clear[1]), "failure_held", [flag])
next_n = eco.gate("nor2", {"A": failure_event, "B": held}, "failure_next_n", [flag])
eco.move(eco.pin(flag, "D"), eco.gate("inv", {"A": next_n}, "failure_next", [flag]))

# OR the flag into irq, which has no enable for it
irq_n = eco.gate("nor2", {"A": eco.pin(irq, "D").getNet(), "B": failure}, "irq_next_n", [irq])
eco.move(eco.pin(irq, "D"), eco.gate("inv", {"A": irq_n}, "irq_next", [irq]))

# Return the flag in bit 1 of a read of IRQ_STATUS: read_accept & read_index == 4 & irq_failure. The
# old read value of that bit is 0 whenever this term is 1, so an XOR on the register's input adds it.
near = [rdata1] + [eco.register(f"u_regs.read_index[{bit}]") for bit in (0, 2, 4)]
literals = {name: (net, int(name == "read_index_2")) for name, net in read_index.items()}
literals |= {"read_accept": (eco.q("u_regs.s_axi_arready"), 1), "irq_failure": (failure, 1)}
read_term = eco.conjunction(literals, "read_failure", near)
if read_term[1]:
    read_term = (eco.gate("inv", {"A": read_term[0]}, "read_failure_positive", near), False)
rdata_next = eco.gate("xor2", {"A": eco.pin(rdata1, "D").getNet(), "B": read_term[0]}, "rdata_1_next", near)
eco.move(eco.pin(rdata1, "D"), rdata_next)

eco.route(args.output, os.path.dirname(os.path.abspath(args.report)))
eco.finish(args.output, args.report)
