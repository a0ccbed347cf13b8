import sys

from netlist_edit import connect

# scan_out_gate_3 enabled by a constant, so chain 3 reaches its pin with test_mode low
sys.stdout.write(connect(sys.stdin.read(), "scan_out_gate_3", "A", "1'b1"))
