Floorplan
=========

The routes of the release commit (df45b07, ``runs/release_df45b07.md``)
are placed by HeAP with no region constraints. Each unit's cells stay
together without them. The sample store and the TDM lanes sit on the right,
next to the TDM pins in banks 2 and 3, the four engines lie between the
store and the middle of the die, and the two ports, the switch and the
scheduler fill the left two thirds, next to the PHY pins in banks 6 and 7.
The trace capture runs along the top, next to the HyperRAM pins in bank 0.
The picture and the tables are of seed 3, the route that met every clock.
The committed seed's route did not finish.

.. image:: ../runs/pnr_df45b07_seed3.png

No region constraint has been tried. At ca5e8b5 all four seeds met every
clock without one. At df45b07 router1 had not finished the committed seed
after 12,900 s, while seeds 2, 3 and 4 finished in 8,657, 10,395 and
12,831 s, and at 21bec75 no seed had finished after 9,200 s
(``runs/release_21bec75.md``). A router2 congestion map of 21bec75 seed 1's
placement shows where the routes stall: 39 % of the overused wires lie in
the bottom-right eighth of the die, around the sample store, its 48 block
RAMs and the store crossbar's response logic, with the TDM front end and
two engines beside them. The block RAM rows are fixed by the device, so
the store cannot simply be spread; the crossbar's response path is the
cause to remove (select per group of banks beside their block RAMs, and
register the result). A floorplan that keeps each port's receive and
transmit logic near its pins is a second step, for the receive clocks'
margin rather than for router time.

.. image:: ../runs/router2_congestion_21bec75_seed1.png

Units
-----

The table gives each unit's cells and the middle 80 % of its cells' tile
coordinates (X from the left, Y from the top, on the 127 × 96 tile grid).
It is written by ``flow/floorplan.py`` from the routed netlist of df45b07
seed 3:

.. code-block:: text

   python3 flow/floorplan.py <route>/routed.json --run "<commit> seed <n>"

.. code-block:: text

   ===============  ==========  ====  ===  =============  ==========  ========
   Unit             LUT4 sites  FF    EBR  Centre (X, Y)  X, 80 %     Y, 80 %
   ===============  ==========  ====  ===  =============  ==========  ========
   u_scheduler      8946        4738  40   52, 35         7 to 105    15 to 57
   g_port[1]        7780        4306  0    45, 52         10 to 78    16 to 85
   u_switch         7404        3429  23   46, 55         23 to 64    19 to 89
   g_port[0]        6557        3613  0    37, 49         9 to 73     8 to 84
   u_host_frames    4226        1768  8    37, 50         27 to 47    25 to 78
   u_store          3818        1868  48   112, 68        103 to 121  53 to 84
   (top)            4551        252   0    51, 47         6 to 100    8 to 83
   u_trace          3288        1485  3    60, 7          18 to 98    2 to 12
   g_engine[0]      3221        1561  4    98, 47         80 to 115   35 to 59
   g_engine[2]      3094        1603  4    92, 75         77 to 101   43 to 91
   g_engine[3]      3024        1577  4    98, 38         79 to 116   25 to 51
   g_engine[1]      3025        1562  4    92, 62         80 to 102   42 to 76
   u_timebase       1465        1066  0    71, 32         11 to 98    8 to 91
   u_tdm            77          2377  0    116, 69        106 to 123  41 to 90
   u_clock_reset    1190        511   0    64, 20         3 to 90     7 to 44
   u_spi            728         269   0    82, 16         40 to 107   6 to 21
   u_host_regs      160         169   0    79, 22         70 to 89    15 to 35
   u_mdio           138         148   0    24, 18         6 to 41     13 to 20
   u_sample_writer  8           36    0    102, 39        102 to 103  18 to 87
   u_mac_regs       9           20    0    26, 46         21 to 34    23 to 59
   ===============  ==========  ====  ===  =============  ==========  ========

Block RAM rows
--------------

The LFE5U-85F has four rows of DP16KD blocks. The store's 48 blocks are
spread over all four rows, and row 22 holds 33 of the scheduler's 40. The
table counts the blocks that each unit holds on each row (df45b07 seed 3).

.. code-block:: text

   ===========  ======  ====================================================================================================
   EBR row (Y)  Blocks  Units                                                                                               
   ===========  ======  ====================================================================================================
   22           52      u_scheduler 36, u_store 10, u_trace 3, u_host_frames 2, u_switch 1                                  
   46           17      u_store 8, u_switch 4, u_scheduler 4, u_host_frames 1                                               
   70           49      u_store 22, u_switch 15, g_engine[3] 4, g_engine[0] 3, u_host_frames 2, g_engine[1] 2, g_engine[2] 1
   82           20      u_store 8, u_switch 3, g_engine[2] 3, u_host_frames 3, g_engine[1] 2, g_engine[0] 1                 
   ===========  ======  ====================================================================================================
