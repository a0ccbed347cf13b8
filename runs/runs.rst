Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and 32 ps setup uncertainty, ideal clocks
before the tree. Overflow is the global router's total at the run's congestion stage. Area is placed cell area
without taps and macros.

=========  ========================  ===========  ==========  ==========  =========  ===  ==========  ================
Run        Stage reached             WNS func     TNS func    Hold        Overflow   DRC  Area um2    Instances
=========  ========================  ===========  ==========  ==========  =========  ===  ==========  ================
synth-1    synthesis                 -            -           -           -          -    9,595 (1)   71,634 cells (1)
place-1    detailed placement        -0.5 ps      -1.4 ps     0.0 ps      24,911     -    11,295.5    76,518
place-2    detailed placement        -15.4 ps     -1,010 ps   0.0 ps      15         -    11,135.8    75,179
place-3    detailed placement        0.0 ps       0.0 ps      0.0 ps      -          -    11,135.7    75,178
=========  ========================  ===========  ==========  ==========  =========  ===  ==========  ================

(1) Synthesized cells of the netlist, buffers included; area without macros.

Records: `synth-1 <synth-1.rst>`_, `place-1 <place-1.rst>`_, `place-2 <place-2.rst>`_, `place-3 <place-3.rst>`_.
