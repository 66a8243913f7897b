Floorplan
=========

The routes of release 1.1 (80ecbe0's RTL, ``runs/release_80ecbe0.md``) are
placed by HeAP with no region constraints. Each unit's cells stay together
without them. The sample store and the TDM lanes sit on the right, next to
the TDM pins in banks 2 and 3, the four engines lie between the store and
the middle of the die, and the two ports, the switch and the scheduler fill
the left two thirds, next to the PHY pins in banks 6 and 7. The trace
capture runs along the top, next to the HyperRAM pins in bank 0. The
picture and the tables are of the committed seed, seed 3.

.. image:: ../runs/pnr_release_80ecbe0_seed3.png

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
of release 1.0 routed in 6,303 to 7,685 s of router1, and those of
release 1.1, at 80 % of the LUT4 sites, in 4,471 to 6,339 s. The engines are now the most
congested nets (7,582 of 27,956 counts). A floorplan that keeps each port's
receive and transmit logic near its pins is a possible next step, for the
port clocks' margin rather than for router time: seeds 1 and 4 of release
1.1 miss ``clk_tx`` on port 1's transmit bridge, whose routing took 6.2 to
6.3 ns of an 8 ns period.

.. image:: ../runs/router2_congestion_3077390_seed1.png

Units
-----

The table gives each unit's cells and the middle 80 % of its cells' tile
coordinates (X from the left, Y from the top, on the 127 × 96 tile grid).
It is written by ``flow/floorplan.py`` from the routed netlist of seed 3
of 80ecbe0's RTL:

.. code-block:: text

   python3 flow/floorplan.py <route>/routed.json --run "<commit> seed <n>"

.. code-block:: text

   ===============  ==========  ====  ===  =============  ==========  ========
   Unit             LUT4 sites  FF    EBR  Centre (X, Y)  X, 80 %     Y, 80 % 
   ===============  ==========  ====  ===  =============  ==========  ========
   u_switch         9389        4310  32   42, 58         17 to 62    26 to 88
   u_scheduler      8953        4742  41   61, 30         8 to 109    9 to 52 
   g_port[0]        8072        4157  0    40, 47         6 to 81     8 to 83 
   g_port[1]        7493        4312  0    45, 52         12 to 77    13 to 88
   u_host_frames    4167        1746  8    33, 43         19 to 47    17 to 65
   u_trace          3944        1699  3    67, 13         39 to 113   3 to 28 
   u_store          3762        1464  48   113, 71        104 to 120  51 to 88
   (top)            4812        226   0    52, 46         6 to 101    8 to 81 
   g_engine[3]      3340        1631  4    102, 40        87 to 114   30 to 47
   g_engine[0]      3070        1611  4    89, 62         76 to 103   48 to 76
   g_engine[1]      3068        1610  4    91, 63         78 to 106   49 to 79
   g_engine[2]      3044        1610  4    95, 75         78 to 110   51 to 91
   u_timebase       1502        1096  0    72, 28         9 to 103    5 to 90 
   u_tdm            77          2376  0    117, 68        105 to 123  35 to 90
   u_clock_reset    965         479   0    62, 24         3 to 92     15 to 40
   u_spi            762         255   0    87, 15         48 to 110   3 to 19 
   u_host_regs      443         239   0    87, 21         76 to 98    15 to 28
   u_mdio           91          130   0    18, 20         7 to 45     8 to 21 
   u_sample_writer  8           36    0    110, 38        104 to 123  24 to 75
   u_mac_regs       13          24    0    38, 49         28 to 44    11 to 74
   ===============  ==========  ====  ===  =============  ==========  ========

Block RAM rows
--------------

The LFE5U-85F has four rows of DP16KD blocks. The store's 48 blocks lie on
all four rows, rows 22 and 70 are full, and row 22 holds 39 of the
scheduler's 41. The table counts the blocks that each unit holds on each
row (80ecbe0 seed 3).

.. code-block:: text

   ===========  ======  =====================================================================================
   EBR row (Y)  Blocks  Units                                                                                
   ===========  ======  =====================================================================================
   22           52      u_scheduler 39, u_store 8, u_trace 3, u_switch 2                                     
   46           22      u_host_frames 6, u_store 6, u_switch 4, g_engine[3] 4, u_scheduler 2                 
   70           52      u_store 25, u_switch 17, g_engine[1] 4, g_engine[2] 3, g_engine[0] 2, u_host_frames 1
   82           22      u_switch 9, u_store 9, g_engine[0] 2, g_engine[2] 1, u_host_frames 1                 
   ===========  ======  =====================================================================================
