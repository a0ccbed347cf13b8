a1-layers-1: layer comparison of A0 and A1 (trial)
==================================================

``scripts/compare_layers`` on A0's GDS (signoff-5's final database, signed off as signoff-6) and the A1 GDS
that ``make a1 A1_BASE=<signoff-5 build>/flow/final.odb`` built from it (runs/a1-eco-1.rst), at commit
ee95bdb. Exit 0, 360 s. This is a trial on the present databases, not the release run: A1 has not been signed
off.

::

    A A0 final.gds (top oarlock)
    B A1 final.gds (top oarlock)
    layer     name               front-end  A shapes  B shapes  only A  only B  labels  result
      1/0     well drawing       yes          194716    194716       0       0       -  identical
      1/251   well pin           yes               0         0       0       0       0  identical
      2/0     fin drawing        yes         1949860   1949860       0       0       -  identical
      3/251   P_SUB pin          yes               0         0       0       0       0  identical
      7/0     Gate drawing       yes         1742112   1742112       0       0       -  identical
     10/0     GCut drawing       yes          753980    753980       0       0       -  identical
     11/0     Active drawing     yes          413903    413903       0       0       0  identical
     12/0     Nselect drawing    yes          194986    194986       0       0       -  identical
     13/0     Pselect drawing    yes          194986    194986       0       0       -  identical
     16/0     LIG drawing        yes          959343    959343       0       0       -  identical
     17/0     LISD drawing       yes         2019701   2019701       0       0       -  identical
     18/0     V0 drawing         yes         4816627   4816627       0       0       -  identical
     19/0     M1 drawing                     1759326   1759349     163     185       -  differs
     19/251   M1 pin                               0         0       0       0       0  identical
     20/0     M2 drawing                     1194660   1194869    1560    1770       -  differs
     20/251   M2 pin                               0         0       0       0       0  identical
     21/0     V1 drawing                     2998517   2998540     170     193       -  differs
     25/0     V2 drawing                      534392    534527     736     871       -  differs
     30/0     M3 drawing                      993911    994474    1417    1980       -  differs
     35/0     V3 drawing                      152778    153006     102     330       -  differs
     40/0     M4 drawing                      273225    273691     170     636       -  differs
     40/2     M4 label                             0         0       0       0       0  identical
     40/251   M4 pin                             118       118       0       0       -  identical
     45/0     V4 drawing                       74183     74252       6      75       -  differs
     50/0     M5 drawing                       84528     84677      18     167       -  differs
     50/2     M5 label                             0         0       0       0       0  identical
     50/251   M5 pin                            1344      1344       0       0       -  identical
     55/0     V5 drawing                       14426     14454       4      32       -  differs
     60/0     M6 drawing                       18189     18239       6      56       -  differs
     65/0     V6 drawing                       39736     39740       0       4       -  differs
     70/0     M7 drawing                        2040      2046       0       6       -  differs
     70/2     M7 label                             0         0       0       0       0  identical
     70/251   M7 pin                              76        76       0       0       -  identical
     88/0     SDT drawing        yes         2070911   2070911       0       0       -  identical
     97/0     SLVT drawing       yes           19178     19178       0       0       -  identical
     98/0     LVT drawing        yes           70244     70244       0       0       -  identical
    100/0     BOUNDARY drawing                194716    194716       0       0       -  identical
    235/0                                          1         1       0       0       -  identical
    compared 38 layers in 359.8 s
    other layers differ: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
    FRONT-END IDENTICAL

Every front-end layer (wells, fins, gates, gate cuts, active, selects, local interconnect, V0, SDT and the
threshold implants) is identical, shape for shape. The differences lie on M1 to M7 and their vias, where the 85
rerouted nets run; the pin layers and the cell boundaries are identical.
