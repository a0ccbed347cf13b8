import sys

from netlist_edit import connect

# One flop of a clk chain moved to pclk. The chain trace alone cannot see this.
sys.stdout.write(connect(sys.stdin.read(), "u_fetch.request_index[7]$_SDFFE_PN0P_", "CLK", "pclk"))
