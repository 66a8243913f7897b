Floorplan
=========

The release route (ca5e8b5, committed seed 1, ``runs/release_ca5e8b5.md``)
is placed by HeAP with no region constraints. Each unit's cells stay
together without them. The sample store and the TDM lanes sit on the right,
next to the TDM pins in banks 2 and 3, the four engines lie between the
store and the middle of the die, and the two ports, the switch and the
scheduler fill the left two thirds, next to the PHY pins in banks 6 and 7.
The trace capture runs along the top, next to the HyperRAM pins in bank 0.

.. image:: ../runs/pnr_release_ca5e8b5_seed1.png

We use no region constraints, because all four seeds of the release met
every clock without them (``runs/release_ca5e8b5.md``), and because the
block RAM rows are fixed by the device, so the units that hold most of the
blocks (store, scheduler, switch) spread along those rows in any case. A
region was not tried.

Units
-----

The table gives each unit's cells and the middle 80 % of its cells' tile
coordinates (X from the left, Y from the top, on the 127 × 96 tile grid).
It is written by ``flow/floorplan.py`` from the routed netlist of ca5e8b5
seed 1:

.. code-block:: text

   python3 flow/floorplan.py <route>/routed.json --run "<commit> seed <n>"

.. code-block:: text

   ===============  ==========  ====  ===  =============  ==========  ========
   Unit             LUT4 sites  FF    EBR  Centre (X, Y)  X, 80 %     Y, 80 % 
   ===============  ==========  ====  ===  =============  ==========  ========
   u_scheduler      9039        4758  40   49, 37         5 to 104    15 to 65
   g_port[0]        8010        4123  0    44, 50         13 to 87    17 to 85
   u_switch         7205        3312  23   46, 52         23 to 63    27 to 78
   g_port[1]        5775        3647  0    45, 59         11 to 74    9 to 91 
   u_host_frames    5856        2321  8    41, 38         13 to 90    12 to 63
   u_store          3802        1868  48   112, 68        103 to 121  52 to 84
   (top)            4573        261   0    52, 45         7 to 100    5 to 85 
   g_engine[0]      3232        1588  4    89, 48         76 to 105   37 to 59
   u_trace          3277        1473  3    64, 8          26 to 116   3 to 12 
   g_engine[1]      3050        1573  4    89, 65         79 to 102   45 to 86
   g_engine[3]      2992        1568  4    98, 38         78 to 112   27 to 49
   g_engine[2]      2992        1559  4    95, 73         77 to 102   44 to 91
   u_timebase       1422        1046  0    79, 27         28 to 111   4 to 86 
   u_tdm            72          2372  0    116, 72        106 to 123  47 to 90
   u_spi            727         267   0    87, 15         56 to 113   3 to 20 
   u_clock_reset    314         246   0    51, 13         6 to 96     2 to 42 
   u_host_regs      134         164   0    90, 16         82 to 98    6 to 25 
   u_mdio           143         144   0    37, 27         9 to 63     12 to 67
   u_sample_writer  41          51    0    113, 39        106 to 122  24 to 47
   u_mac_regs       1           12    0    26, 41         20 to 29    33 to 48
   ===============  ==========  ====  ===  =============  ==========  ========

Block RAM rows
--------------

The LFE5U-85F has four rows of DP16KD blocks. The store's 48 blocks are
spread over all four rows, and row 22 holds 36 of the scheduler's 40. The
table counts the blocks that each unit holds on each row (ca5e8b5 seed 1).

.. code-block:: text

   ===========  ======  ====================================================================================================
   EBR row (Y)  Blocks  Units                                                                                               
   ===========  ======  ====================================================================================================
   22           52      u_scheduler 36, u_store 10, u_trace 3, u_host_frames 2, u_switch 1                                  
   46           17      u_store 8, u_switch 4, u_scheduler 4, u_host_frames 1                                               
   70           49      u_store 22, u_switch 15, g_engine[3] 4, g_engine[0] 3, u_host_frames 2, g_engine[1] 2, g_engine[2] 1
   82           20      u_store 8, u_switch 3, g_engine[2] 3, u_host_frames 3, g_engine[1] 2, g_engine[0] 1                 
   ===========  ======  ====================================================================================================
