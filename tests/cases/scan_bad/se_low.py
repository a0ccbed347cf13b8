import sys

from netlist_edit import connect

# Scan enable of one clk flop tied low. The chain trace alone cannot see this.
sys.stdout.write(connect(sys.stdin.read(), "u_csr.g_queue[0].tail_q[0]$_DFF_P_", "SE", "1'b0"))
