Floorplan
=========

The routes of release 1.0 (c23d34a, ``runs/release_c23d34a.md``) are
placed by HeAP with no region constraints. Each unit's cells stay together
without them. The sample store and the TDM lanes sit on the right, next to
the TDM pins in banks 2 and 3, the four engines lie between the store and
the middle of the die, and the two ports, the switch and the scheduler fill
the left two thirds, next to the PHY pins in banks 6 and 7. The trace
capture runs along the top, next to the HyperRAM pins in bank 0. The
picture and the tables are of the committed seed, seed 1.

.. image:: ../runs/pnr_release_c23d34a_seed1.png

No region constraint is used. At 21bec75 no seed had finished routing after
9,200 s of router1 (``runs/release_21bec75.md``), and a router2 congestion
map of its seed 1 placement put 39 % of the overused wires in the
bottom-right eighth of the die, around the sample store's 48 block RAMs and
the crossbar's response logic. The block RAM rows are fixed by the device,
so the store cannot simply be spread. The cause was removed in the RTL
(47b5611): each group of four banks selects its engines' words into a
group register, and only those registers cross the store. On the same
seed's placement of 3077390, whose netlist c23d34a keeps, the corner holds 27.6 % of the overused wires
at router2's seventh iteration, against 39.4 %, and the store crossbar's
nets carry 1,611 of the congestion counts against 5,082. All four seeds
routed in 6,303 to 7,685 s of router1. The engines are now the most
congested nets (7,582 of 27,956 counts). A floorplan that keeps each port's
receive and transmit logic near its pins is a possible next step, for the
receive clocks' margin rather than for router time.

.. image:: ../runs/router2_congestion_3077390_seed1.png

Units
-----

The table gives each unit's cells and the middle 80 % of its cells' tile
coordinates (X from the left, Y from the top, on the 127 × 96 tile grid).
It is written by ``flow/floorplan.py`` from the routed netlist of c23d34a
seed 1:

.. code-block:: text

   python3 flow/floorplan.py <route>/routed.json --run "<commit> seed <n>"

.. code-block:: text

   ===============  ==========  ====  ===  =============  ==========  ========
   Unit             LUT4 sites  FF    EBR  Centre (X, Y)  X, 80 %     Y, 80 % 
   ===============  ==========  ====  ===  =============  ==========  ========
   u_scheduler      9034        4768  40   54, 31         6 to 106    9 to 52 
   u_switch         7130        3336  23   46, 60         24 to 63    26 to 89
   g_port[0]        6663        3670  0    38, 52         8 to 75     14 to 84
   g_port[1]        6425        3784  0    42, 55         10 to 76    6 to 89 
   u_trace          4745        2112  3    68, 17         42 to 90    3 to 35 
   u_host_frames    4372        1778  8    31, 47         14 to 45    25 to 68
   u_store          3596        1464  48   113, 70        104 to 121  50 to 86
   (top)            4570        230   0    50, 47         6 to 99     6 to 83 
   g_engine[2]      3220        1568  4    96, 64         83 to 111   44 to 85
   g_engine[1]      3156        1578  4    97, 64         88 to 109   43 to 86
   g_engine[3]      3025        1556  4    101, 36        86 to 113   26 to 44
   g_engine[0]      2989        1559  4    84, 56         73 to 107   43 to 73
   u_timebase       1452        1068  0    69, 29         10 to 98    6 to 89 
   u_tdm            81          2376  0    116, 70        106 to 123  40 to 91
   u_host_regs      865         448   0    72, 18         30 to 88    9 to 27 
   u_spi            698         262   0    85, 15         43 to 108   4 to 20 
   u_clock_reset    429         201   0    51, 34         3 to 98     3 to 73 
   u_mdio           140         141   0    34, 16         10 to 47    8 to 20 
   u_sample_writer  11          38    0    101, 44        99 to 106   25 to 88
   u_mac_regs       7           16    0    31, 50         25 to 35    44 to 57
   ===============  ==========  ====  ===  =============  ==========  ========

Block RAM rows
--------------

The LFE5U-85F has four rows of DP16KD blocks. The store's 48 blocks lie on
the lower three rows, row 70 is full, and row 22 holds 31 of the
scheduler's 40. The table counts the blocks that each unit holds on each
row (c23d34a seed 1).

.. code-block:: text

   ===========  ======  ====================================================================================
   EBR row (Y)  Blocks  Units                                                                               
   ===========  ======  ====================================================================================
   22           41      u_scheduler 31, u_switch 4, u_trace 3, u_host_frames 3                              
   46           28      u_store 12, g_engine[3] 4, g_engine[0] 4, u_scheduler 3, u_switch 3, u_host_frames 2
   70           52      u_store 29, u_switch 12, u_scheduler 4, g_engine[2] 4, u_host_frames 3              
   82           17      u_store 7, u_switch 4, g_engine[1] 4, u_scheduler 2                                 
   ===========  ======  ====================================================================================
