import sys

from netlist_edit import connect, pin

# Last links of chains 9 and 10 exchanged at their scan_out gates
text = sys.stdin.read()
tail_9 = pin(text, "scan_out_gate_9", "B")
tail_10 = pin(text, "scan_out_gate_10", "B")
text = connect(text, "scan_out_gate_9", "B", tail_10)
sys.stdout.write(connect(text, "scan_out_gate_10", "B", tail_9))
