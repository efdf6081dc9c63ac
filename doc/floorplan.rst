Floorplan
=========

The data flows from the trace pins on the left edge, through the decoders and
the eight lanes in the middle of the die, into the map banks along the block
RAM rows near the bottom and out to the capture and SDRAM logic and the host
port on the right. The lanes hold half of the logic, and the floorplan gives
each lane its own region of the LFE5U-85F. Every other unit is placed by
nextpnr, which puts it where its pins and its nets pull it.

``flow/floorplan.py`` applies the regions as a ``--pre-place`` script of
nextpnr-ecp5, with ``make pnr FLOORPLAN=1`` or ``tools/release.py --floorplan``.
The sign-off runs do not use it. With the lane regions the core clock was
missed on both seeds that routed, and two seeds that route without regions did
not finish (section Results).

Every run, sign-off and out-of-context alike, keeps each last-value bank's
block RAMs together with ``flow/map_sites.py``. A bank's four RAMs hold one
entry and are read and written together every cycle. Left free, both placers
spread them along the rows, up to 79 columns apart in the map unit alone and
up to 106 columns in run 31, so the bank's read register could not sit near
all four, and the map unit alone missed its 120 MHz on release 1.2.1 (run 32).
The script gives each bank one group of four adjacent RAM sites. For the map
unit alone it runs before placement and fixes banks 0 to 7 to the middle eight
groups of row Y70 (X22 to X93) and banks 8 to 15 to those of row Y82, and HeAP
places the bank logic around them. The static placer of the full device never
finished legalising around fixed RAMs (its RAM overlap stayed at 18.6% and
24%), so there the script runs after placement. It moves a bank's RAMs into
a free group of four adjacent sites only when that group lies nearer the
bank's placed logic than the bank's farthest RAM, taking the closest moves
first, and a bank that no free group brings nearer keeps its sites. No bank
therefore ends farther from its RAMs than the placer left it. A first form
gave every bank the nearest group still free, and on seeds 2 and 3 of run 33
that put a bank's group 132 and 134 tiles from its logic. The script moves
only the 64 last-value RAMs, into sites that are free or were theirs. The script stops the
run when the netlist does not hold exactly the 64 RAMs it expects, and ``make
synth`` runs the same check.

Die
---

The logic tiles of the device span columns X2 to X124 and rows Y2 to Y93, with
row 0 at the top. Rows Y22, Y46, Y70 and Y82 hold the block RAMs, 52 in each
row, and rows Y10, Y34 and Y58 hold the DSP blocks, which the probe does not
use. The pins that fix the floorplan are:

* trace port A on the left edge between Y20 and Y44 (bank 7), and port B
  between Y47 and Y71 (bank 6)
* the SDRAM along the top edge (banks 0 and 1), with address and commands
  between X6 and X56 and data between X56 and X107
* the bridge on the right edge between Y47 and Y92 (banks 2 and 3)

Units
-----

The first column gives where nextpnr places each unit without regions, in the
release run (run 7, seed 1). The second gives what the floorplan option does.

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 30

   * - Unit
     - Placement without regions
     - Block RAMs
     - With the floorplan
   * - receivers A and B
     - left edge, beside their pins (the 17 input registers of each port are
       in the I/O cells)
     - 2 each
     - free
   * - decoders
     - beside the receivers, with many cells spread through the middle of the
       die among the lanes
     - none
     - parser free, each lane FIFO in its lane's region
   * - lanes
     - the middle of the die, from X2 to X119, each lane spread over 74 to
       116 columns
     - 4 each
     - one region each, lanes 0 to 3 in Y2-Y36 and 4 to 7 in Y37-Y69
   * - map banks, merge and distribution tree
     - lower third, along block RAM rows Y70 and Y82
     - 96
     - free (last-value RAMs in their sites in every run)
   * - SDRAM controller and capture FIFO
     - right edge, under the SDRAM data pins, block RAMs in row Y22
     - 10
     - free
   * - capture unit and register bank
     - right edge, between the SDRAM controller and the host port
     - none
     - free
   * - host port
     - right edge, beside the bridge pins, block RAMs in rows Y70 and Y82
     - 4
     - free

The lane columns are X15-X37, X38-X60, X61-X83 and X84-X106. Each lane's
region reaches two columns into its neighbours', so neighbouring regions share
their edge columns. In the release netlist a lane region holds about 3,700 LUT
and carry cells of its lane and its decoder FIFO on 775 to 864 tiles, which is
53% to 59% of the region's LUT sites. Free cells may also be placed inside a
lane region.

A rule matches the start of a cell's hierarchical name (``g_lane[n].`` and
``g_decoder[p].decoder.g_lane[k].``), and the packer's unnamed carry cells at
the ends of a chain take the region of their chain. A cell that no rule
matches is free, so new logic inside a lane follows its lane and a unit that
is added later, such as the flash writer, is placed by nextpnr.

Reasons
-------

* Without regions the lanes spread through each other and through the
  decoders. In the release run the cells of one lane spanned 74 to 116
  columns, and seed 1's worst core path ran inside lane 6 from row Y50 to row
  Y87 and back (run 7).
* Each decoder keeps one lane FIFO per lane. A lane's ready reaches the FIFO's
  read side, and the FIFO's output reaches the lane's input register, in one
  core cycle, so the FIFO sits in the lane's region. This moves the long
  loop to the FIFO's write side (section Results).
* Lanes 0 to 3 take the upper band with block RAM row Y22 and lanes 4 to 7 the
  lower band with row Y46, so each decoder's four lanes lie on the side of its
  own trace port. Each lane region holds 11 or 12 block RAM sites for its four.

Regions for the other units were tried and dropped. With regions for the
receivers and decoders, the map banks, or the SDRAM controller, capture unit and
host port, nextpnr's static placer did not finish its final legalisation (run
9). The floorplan script checks that every region holds at least as many block
RAM sites as its block RAMs, and stops with the region's name if one does not,
because the placer stalled without a message in that case too.

Results
-------

Run 9 placed and routed the release netlist with the lane regions. nextpnr
reported no hold violation on the seeds that routed.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Seed
     - Routing
     - core_clk (90 MHz)
     - Other clocks
   * - 1
     - 26.4 minutes
     - 66.70 MHz, missed
     - met (lowest trace_a_clk 117.40 MHz)
   * - 2
     - stopped unfinished
     - no figure
     - no figure
   * - 3
     - stopped unfinished
     - no figure
     - no figure
   * - 4
     - 25.1 minutes
     - 67.17 MHz, missed
     - met (lowest host_clk 126.53 MHz)

Seed 4 did not finish routing without regions within 51 minutes (run 7), and it
routes with them in 25 minutes. The core clock fails on both routed seeds through the same loop.
The decoder's parser looks at the full flags of its lane FIFOs before it
steers and writes a packet, and with the FIFOs in the lane regions that loop
spans the die (15 ns). With the FIFOs beside the parser, the lane's ready, the
FIFO read and the lane's input register form the loop instead (run 7, seed 3).
A register on one side of the lane FIFO, in the RTL, must come before the
floorplan can help the core clock.

The routing shortage of the unconstrained seeds lies in the capture unit and
the register bank at the right edge (X96-X119, Y24-Y47), with the map band along
row Y82 second. On seed 4 with the lane regions the busiest window moved down
to X108-X119, Y48-Y59 (77% of the track supply, capture 37% and registers 22%
of its wires). The floorplan does not give these units regions, because the
placer's legalisation did not finish with them.
