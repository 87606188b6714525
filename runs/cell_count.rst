Cell count and NUM_CHANENDS
===========================

The first synthesis of the whole RTL sets ``NUM_CHANENDS``. The tile was synthesized flat with Yosys
(read_slang, synth -flatten, dfflibmap and abc against the slow standard-cell Liberty at the core
period) at both ends of the range the specification's sizing allows, from commit 56845fe, with the
scripts in build/integ (not kept; the commands are below).

.. list-table::
   :header-rows: 1

   * - NUM_CHANENDS
     - Cells (with the nine SRAMs)
     - Flip-flops
     - Standard-cell area (um2)
   * - 8
     - 35,784
     - 8,184
     - 691,491
   * - 16
     - 43,156
     -
     - 837,976

The planned size is about 31,000 cells. Eight channel ends come nearest, so ``NUM_CHANENDS`` is 8,
and the tile is still about 15% over its planned size at the smallest setting. Flip-flops are 58% of
the standard-cell area. The largest contributors against the first estimates are ``link_tx`` (about
11,800 cells, mostly the 144-byte pass-through FIFO and the 32-entry local descriptor table with its
priority choice, against 3,000 planned) and the channel ends (about 750 cells each, against 500). The
core pipeline came in under its estimate (about 6,100 cells against 12,000 for the scheduler and
pipeline together).

Commands, run from the project root::

  read_liberty -lib <slow standard-cell and SRAM Liberty files>
  read_slang -G NUM_CHANENDS=8 --top tsu_tile <design.json files>
  synth -flatten -top tsu_tile
  dfflibmap -liberty <slow standard-cell Liberty>
  abc -liberty <slow standard-cell Liberty> -D 8695
  stat -liberty <slow standard-cell Liberty>

The flow's own synthesis (ORFS with ABC's area script, at the slow corner) is the count that sizes
the floorplan. On commit 86ca249 (``build/flow/reports/2_floorplan_area.rpt``) it gave 57,714
instances, of which 43,911 standard cells once ABC's buffers are left out, with 715,585 um2 of
standard-cell area beside the 1,122,370 um2 of SRAM. That is about 42% over the planned 31,000
cells at the smallest channel-end count. The difference from the Yosys count above comes from the
flow's mapping script and its buffering.
