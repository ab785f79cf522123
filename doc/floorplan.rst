FPGA floorplan
==============

The floorplan of ``fpga_top`` binds every block RAM (DP16KD) and multiplier
(MULT18X18D) to a site chosen by its unit before nextpnr places the logic.
The static placer keeps those cells fixed and pulls each unit's logic towards
its own memories and multipliers and towards its pins, so every camera channel
is placed next to its camera bank, and the memory subsystem and host bridge
next to the SDRAM and USB banks. Only block RAMs and multipliers are bound.
The logic carries no region constraint (see Memory subsystem placement).

The floorplan is the nextpnr script ``fpga/floorplan.py``, which ``make pnr``
passes with ``--pre-place``. It sorts the cells into units by their
hierarchical names, takes the sites of each unit's region from the device
grid, and prints the result and the free sites on the output of ``make pnr``
(lines that begin with ``floorplan:``). nextpnr's own log, ``pnr.log`` in the
seed folder, does not contain them.


Device grid
-----------

nextpnr numbers the LFE5U-85F grid in columns 0 to 126 from left to right and
rows 0 to 95 from top to bottom. The block RAMs and multipliers sit in rows
that run across the whole width, 52 sites to a row.

.. list-table::
   :header-rows: 1

   * - Site
     - Rows
     - Columns
     - Sites
   * - DP16KD
     - 22, 46, 70, 82
     - 4 to 120
     - 208
   * - MULT18X18D
     - 10, 34, 58
     - 4 to 119
     - 156

The banks of the pin plan lie on the edges as follows.

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - Extent
     - Interface
   * - 0
     - top
     - columns 4 to 65
     - reference clock, reset, trigger
   * - 1
     - top
     - columns 69 to 121
     - camera 2
   * - 2
     - right
     - rows 11 to 44
     - USB bridge, SDRAM address and command
   * - 3
     - right
     - rows 47 to 92
     - SDRAM data and clock
   * - 6
     - left
     - rows 47 to 92
     - camera 1
   * - 7
     - left
     - rows 11 to 44
     - camera 0
   * - 8
     - bottom
     - columns 4 to 18
     - five SDRAM address pins


Regions
-------

A region is a rectangle of the grid, given as its first column and row and
the column and row after its last. Regions may overlap, and a site that one
unit has taken is no longer free for the next. Inside a region the sites are
used column by column from the edge named in the table, so each unit gets a
compact run of columns across the rows of its region.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Filled from
   * - host
     - 70 to 126
     - 0 to 49
     - right
   * - memory
     - 70 to 126
     - 50 to 94
     - right
   * - channel 0
     - 0 to 69
     - 0 to 49
     - left
   * - channel 1
     - 0 to 77
     - 50 to 94
     - left
   * - channel 2
     - 70 to 126
     - 0 to 74
     - right
   * - trace
     - 62 to 126
     - 62 to 94
     - left

Channel 0 takes the upper left quarter next to bank 7 and channel 1 the lower
left next to bank 6. Channel 2 needs more block RAM than the upper right
quarter holds, so its region runs down to the third block RAM row. The memory
subsystem takes the right end of the lower rows next to bank 3, and the host
bridge one site next to bank 2. The trace buffer takes what remains of the
lower rows, in the middle of the device.


Memory subsystem placement
--------------------------

The static placer still draws part of the memory subsystem towards the
channels in the middle of the device. In the placement of seed 2 in the
release 2.3 run (commit 89f1d37), 10 to 90 % of the record FIFO's cells lay
between columns 57 and 86 and of the record sink's between 64 and 111,
while the SDRAM controller sat in columns 114 to 123. The worst
``sdram_clk`` path of that seed ran from the controller at column 115 to the
write pop logic at column 79 and back to column 83, with 6.20 ns of its
7.85 ns in routing, and still met 100 MHz with 2.15 ns of slack. Seeds 3 and 4 of that run had 1.96 and 2.02 ns, and seed 1 did not finish routing.

A region sized from the subsystem's cell count was tried: 5,971 LUTs, 2,876
flip-flops and 124 distributed RAM cells need 747 logic tiles packed full,
and columns 92 to 124 and rows 50 to 93 hold 1,353 tiles next to the SDRAM
data pins. With every logic cell of ``u_tsd.u_memory`` constrained to it,
the placer's ``sdram_clk`` estimate rose from 88.6 and 84.0 MHz to 107.7 MHz
on seeds 2 and 4, but routing slowed down. After 120,000 routed arcs the
router had spent 2,224 to 2,317 s and left about 194,000 wires overused,
against 605 s and 178,000 for seed 2 without the region. That run would have
routed for several hours, longer than the whole CI set may take, so the
floorplan keeps the logic free. ``runs/pnr-08-memory-margin.md`` keeps both
runs.


Sites per unit
--------------

The units are placed in the order of the table. Within a unit the cells are
sorted by name, with the region table banks last. A class pipeline owns 28
block RAM sites and uses all of them. If a unit has fewer block RAMs than its
sites, the rest stay reserved right after its region table banks.

The figures below are from the floorplan output of ``make pnr`` with seed 2
in the release 2.3 run (commit 89f1d37), whose synthesis maps 197 DP16KD and
98 MULT18X18D cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Block RAMs
     - Multipliers
     - Columns (rows)
   * - host
     - 1
     - 0
     - 120 (22)
   * - memory
     - 6
     - 2
     - 116 to 120 (70, 82), multipliers 118 and 119 (58)
   * - channel 0 bridge
     - 2
     - 0
     - 4 (22, 46)
   * - channel 0 class 0
     - 28
     - 16
     - 6 to 35 (22, 46), multipliers 4 to 18 (10, 34)
   * - channel 0 class 1
     - 28
     - 16
     - 37 to 69 (22, 46), multipliers 22 to 36 (10, 34)
   * - channel 1 bridge
     - 2
     - 0
     - 4 (70, 82)
   * - channel 1 class 0
     - 28
     - 16
     - 6 to 35 (70, 82), multipliers 4 to 36 (58)
   * - channel 1 class 1
     - 28
     - 16
     - 37 to 69 (70, 82), multipliers 40 to 74 (58)
   * - channel 2 bridge
     - 2
     - 0
     - 118 to 120 (22, 46)
   * - channel 2 class 0
     - 28
     - 16
     - 96 to 118 (22, 46, 70), multipliers 109 to 119 (10, 34, 58)
   * - channel 2 class 1
     - 28
     - 16
     - 75 to 96 (22, 46, 70), multipliers 96 to 106 (10, 34, 58)
   * - trace
     - 16
     - 0
     - 71 to 98 (70, 82)
   * - total
     - 197 of 208
     - 98 of 156
     -

A class pipeline uses 28 block RAMs: 18 for the two banks of its region
table, two for the run table, four for the Otsu histograms (two per lane),
and one each for the row buffer, the two link tables and the label list. A
region table bank holds a 308-bit word of the 320-bit region record, which
takes nine block RAMs of 512 x 36. Its 16 multipliers are those of the class
split.

Release 1.0 stored the 256-bit record in a 250-bit word, seven block RAMs per
bank, 24 per class pipeline and 173 in all. The floorplan already owned 28 sites per class
pipeline then, so the wider record fills the same columns and no other unit
has moved.


Free sites
----------

Eleven block RAM sites stay free, four in columns 71 and 73 of rows 22 and
46 and seven in columns 100 to 114 of row 82. Of the multipliers, 58 sites
stay free, 24 in row 10 (columns 40 to 92), 25 in row 34 (columns 40 to 96)
and nine in row 58 (columns 78 to 96), none of them in the region of
channel 1. The floorplan
output lists the free sites of every row.

A class pipeline that needs more than 28 block RAMs stops place and route
with an error. Its row in the ``UNITS`` table then needs more sites, and its
region must have them free.


Changing the floorplan
----------------------

The assignment is the ``UNITS`` table of the script, one row per unit with
its region, the pattern of its cell names and its block RAM sites, and the
regions are the ``REGIONS`` table. The first pattern that matches a cell
name wins, and a channel's last row catches any block RAM or multiplier of
the channel that no class or bridge row matches. If you add a unit with block
RAM or multipliers, add a row for it, because the script stops place and
route with an error in each of these cases:

- a block RAM or multiplier matches no unit;
- a unit has more block RAMs than its sites in the table;
- a region has fewer free sites than a unit needs, reserve included;
- no legal site is left for a cell.


Placement
---------

.. image:: figures/placement.png

The picture shows the placement of the committed seed in the release 2.3
run (commit 89f1d37, ``runs/release-2.3.md``), one dot per grid tile,
coloured by the unit with the most cells in it: channel 0 red, channel 1
green, channel 2 blue, memory subsystem yellow, host bridge and registers
purple, trace cyan and the rest grey. The yellow cluster in the middle is
the record FIFO and part of the record sink (see Memory subsystem
placement). You can draw it again with ``make placement`` after
``make pnr``.
