place-2: event banks centred on the die
=======================================

Same netlist and core as place-1 (376.9 x 94.2 um). The event banks are placed as two facing pairs centred on
the die instead of in the middle of the central core, and the spare grid, power grid and detailed placement
scripts were revised.

::

    placed instances 75179 (taps 5768 and macros 13 aside)
    cell area 11135.8 um2, taps 168.2 um2, macros 10954.9 um2, core 35517.2 um2
    utilization 62.7% (cells, taps and macros over the core)
    L    24388 cells, 32.4%
    R    42010 cells, 55.9%
    SL    8781 cells, 11.7%
    place func: setup WNS -15.4 ps, TNS -1010.1 ps, hold WNS 0.0 ps
    place shift: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps
    even grid 2.57%, all spares 2.80% of placed cell area

Global route of this placement:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              687762        336064           48.86%             1 /  0 /  4
    M4              710783        292016           41.08%             1 /  0 /  5
    M6              610799        259479           42.48%             1 /  0 /  6
    Total          4323826       1489491           34.45%             3 /  0 / 15

The overflow fell from 24,911 to 15. The map (doc/img/place_congestion.png) shows the densest routing over the
staging SRAMs S1 to S3 and in the logic east of the event banks; the east-west channel over S0 to S3 has no
overflow of more than one track in a tile.

The worst setup path at placement runs from the AXI read-data beat register in ``fetch`` through the staging
write buffer to the write-data pins of S3 (-15.4 ps), within the -53 ps allowed before the RTL is changed.

::

    Startpoint: u_fetch.beat_id[1]$_DFF_P_
    ...
    1000.1 ^ u_staging.g_bank[3].u_ram.u_macro/wd_in[115] (fakeram_256x128)
    -15.4   slack (VIOLATED)

Not checked in this run: the select loop's 60 ps reserve for A1 (not yet reported separately), clock tree,
routing.
