Power grid: Metal5 straps over the cell rows
============================================

The first floorplan kept Metal5 to the SRAMs, because straps across the cell rows stopped pdngen.
That grid was repeated on the floorplan of commit 2366f7c (the counts below are all from that
floorplan), with 2 um Metal5 straps at a 20 um
pitch across the whole core beside the Metal1 rails and the TopMetal1 straps::

  [WARNING PDN-0178] Remaining channel (10.0800, 147.2000) - (715.2000, 204.3400) on Metal1 for nets: VSS, VDD
  [WARNING PDN-0178] Remaining channel (10.0800, 207.6800) - (715.2000, 219.0200) on Metal1 for nets: VSS
  ...
  [ERROR PDN-0179] Unable to repair all channels.

There were 46 such channels. The rails reach TopMetal1 through a via stack from Metal1 to
TopMetal1 at every TopMetal1 strap, and that stack needs a Metal5 landing. A Metal5 strap placed
without regard to the rows lies over rails along their whole length, so wherever it covers a rail
of the other net, that rail has no stack anywhere under the strap. pdngen then finds the rails
unconnected and gives up.

Cause and fix
-------------

The straps now follow the rows. The rails alternate VSS and VDD every 3.78 um, with VSS on the
even row boundaries, so each 1.2 um Metal5 strap runs along the middle of a row, clear of both
rails, with the VDD strap in an upright row and the VSS strap in the flipped row above it. A
pair repeats every 16 rows (60.48 um), so every strap always sees the same rails. The straps join
TopMetal1 at every crossing, and through the TopMetal1 straps every rail.

Straps placed right over rails of their own net were also tried. pdngen then either fills the
whole overlap with one via array from Metal1 to Metal5 (a 2,692 um long stack, which closes
Metal2 to Metal4 under every strap), or with ``-max_columns`` leaves those rails a single via
stack in the middle of each strap, and without a Metal1 to Metal5 connection it stops with
PDN-0179 again. Straps between the rails need neither.

.. list-table::
   :header-rows: 1

   * - Grid
     - pdngen
     - Metal5 to TopMetal1 vias (VDD, VSS)
     - Rail stacks to TopMetal1 (VDD, VSS)
   * - Metal5 across the rows, 2 um at 20 um
     - PDN-0179, 46 channels
     - none
     - none
   * - Metal5 only over the SRAMs (first placement)
     - clean
     - 738, 742 (SRAMs only)
     - 3,762, 3,844
   * - Metal5 mid-row, 1.2 um at 60.48 um, over the SRAMs as before
     - clean
     - 1,244, 1,259
     - 3,762, 3,844

The SRAM grid is unchanged: 2 um Metal5 straps at 20 um across each macro, joined to its Metal4
supply pins and to TopMetal1. The rows are cut 20 um around every SRAM, so no rail lies under
its straps. ``check_power_grid`` on VDD and VSS is part of the placement checks, after the last
``global_connect``, and it passed on both nets in every run since.
