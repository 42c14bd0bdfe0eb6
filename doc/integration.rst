Arbelos-FDLM integration notes
==============================

This note is for the team that places ``fdlm`` in the chip. The ports and the
register map are in ``doc/interface.rst``, the floorplan and the power plan in
``doc/specification.rst``.

Hand-off views
--------------

=================== ======================================== ==================================
view                file after ``make signoff``              state
=================== ======================================== ==================================
partition abstract  build/fdlm_part/views/fdlm_part.lef      from the final partition
partition timing    build/fdlm_part/views/fdlm_part_*.lib    slow, typical and fast, one corner
                                                             a session, from the final partition
                                                             with its extracted parasitics
partition GDS       build/fdlm_part/views/fdlm_part.gds      filled up to TopMetal1
top netlist         build/fdlm/results/6_final.v             routed
top parasitics      build/fdlm/results/6_final.spef          extracted by the flow
top GDS             build/fdlm/results/6_final.gds           the four partitions merged, filled
                                                             on every layer, TopMetal2 outside
                                                             the chip's strap corridors
=================== ======================================== ==================================

The partition's timing views are written from an SDC without a driving cell on
the clock port, so that the port's buffer is not counted into every arc. With
``PARTITION_STAGE=cts`` they come from the partition's clock tree with
placement parasitics instead, which lets the top be built while the partition
routes; figures taken from such views are estimates. The clock pin of the views
carries the partition's insertion delay as its clock-tree path, which the top's
clock tree balances against its own registers.

The block keeps a corridor of 40 um (``CHIP_STRAP_CORRIDOR``) clear of
TopMetal2 fill about each of the chip's straps and fills TopMetal2 between
them.

Outline, pins and supply
------------------------

The die is 2.2:1. Its size follows the partition's synthesis, and
``build/fdlm/outline.mk`` gives it with the tap positions after each build; the
figures of each build are in ``runs/``. The block has no TopMetal2 wiring, only
fill outside the strap corridors; the chip's TopMetal2 straps are taken to
alternate VDD and VSS at an even pitch about the block's vertical centre line,
six per rail, and the block's supply taps lie where they cross the TopMetal1
spines on the horizontal centre line. If the chip's strap pitch differs, the
taps move with it: the spines accept a tap anywhere along their length, but the
drop figures in ``runs/`` hold only for the assumed positions.

Over the partitions the spines are the partitions' own pins, and each spine is
cut wherever a strap of the other rail crosses it. Under each chip strap the top
therefore draws TopMetal1 pads of its own over the rail's spine pins, within
18 um of the strap's centre line, and the strap's TopVia2 array must land on
those pads. The floorplan log (``2_4_floorplan_pdn.log``) prints the centre of
the largest pad under each strap, which is where the drop analysis is fed.

The solver pins form one row in the middle of the south edge, on Metal4, in
the order of the top-level port table. The AHB-Lite port, both clocks, both
resets and the scan ports are on the west edge.

Clocks and resets
-----------------

``core_clk`` (135 MHz) and ``hclk`` (100 MHz) are asynchronous to each other.
``core_rst_n`` may be asserted at any time. ``hresetn`` may be asserted at any
time and must be released synchronously to ``hclk``, as AHB-Lite requires,
because the AHB-Lite slave's protocol flops take it directly so that they see a
transfer in the first cycle after the release. The rest of the fabric-clock
logic takes it through a synchronizer.

In scan shift, hold ``test_mode`` at 1 through load and capture, and keep both
resets released. Scan chains 0 to 15 run through the partitions (four each),
16 and 17 through the top's own ``core_clk`` registers and 18 through its
``hclk`` registers.
