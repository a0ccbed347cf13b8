import sys

from netlist_edit import connect

# Chain 0 cut at one flop, whose SI is tied low
sys.stdout.write(connect(sys.stdin.read(), "u_bridge.hold_addr[10]$_DFFE_PP_", "SI", "1'b0"))
