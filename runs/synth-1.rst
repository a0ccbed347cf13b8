synth-1: first synthesis of the full-size RTL
=============================================

ORFS synthesis at the WC corner (flow/config.mk), ``NUM_WAIT_SLOTS`` = 64. From the ORFS synth_stat report:

::

    71634 2.04E+04 cells
    11789 3.44E+03   DFFHQNx1_ASAP7_75t_L
     5003  364.719   BUFx2_ASAP7_75t_SL
   Chip area for module '\oarlock': 20353.987180

The flop count (11,789) is close to the plan's 11,000, but the other cells (59,845) are half again the plan's
39,000. By unit estimates made while the RTL was written (Yosys, RVT, SS), the wait pool alone maps to about
25,000 cells at 64 slots, fetch to about 12,600 generic cells and the descriptor cache to 7,800.

The locked ceiling is 1.5 times 100,000 cells, so the size check has room. The plan's size of about 50,000
placed instances is not met at any ``NUM_WAIT_SLOTS`` from 32 to 64; see place-1.rst.
