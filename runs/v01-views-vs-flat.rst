.. ============================================================================
.. v01-views-vs-flat.rst : tile views against flat timing, tile edge DRC
.. ============================================================================

========================================
T06-views Tile Views Against Flat Timing
========================================

T06-views is the set of tile views written again from the routed tile of
T05 after the fixes below, with the block of B05 timed on them and flat.
No layout was changed. The block's timing on the views of T05 differed from
flat timing by up to 25.7 ps at the tile ports, and the abstract of T05 let
the block's router place M3 too near the tiles' lower edge.

1. Findings at One Port
=======================

Port ``gen_tile[0].u_tile/pix_data[11]`` was taken at SS, setup, with both
analyses on sign-off's parasitics of B05 and T05. The path runs from an
issue port register of the block to an ingress FIFO flop of tile 0. The
block's part of it (launch clock, wire to the tile pin, capture clock to the
tile's clk pin and the reconvergence credit of 5.35 ps) was equal in both
analyses to 0.2 ps. The difference lay in the check that the view puts at
the tile's clk pin, as the table shows.

=========================================  ==========  =========  =========
Term at the tile pin, ps                   Flat        T05 view   T06 view
=========================================  ==========  =========  =========
Data arrival at the pin                    588.6       588.8      588.6
Pin to flop D, late                        252.9
Tile clk pin to flop CLK, early            205.2
Flop setup                                 26.2
Setup at the tile pin                      73.9        81.8       73.8
Slack                                      375.8       367.5      375.8
=========================================  ==========  =========  =========

The T05 views were written on the SPEF of the tile's final stage, and flat
timing reads sign-off's extraction. The two differ: on the tile, the final
stage's SPEF holds 26.78 pF against 24.29 pF and 1.9% less resistance, and
on its 386 clock nets 1.414 pF against 1.267 pF. Timed alone with the
views' constraints at SS, the tile's mean clock arrival is 196.95 ps on the
final stage's SPEF and 203.22 ps on sign-off's, so every view placed the
tile's flops 6 to 8 ps early. Inputs therefore read setup about 7 ps worse
and hold 7 ps better than flat, and outputs the opposite, at nearly every
port.

The other suspected causes were ruled out. With the final stage's SPEF on
both sides, the two analyses agreed at this port to 0.01 ps and at
``gen_tile[12].u_tile/req_data[65]`` to 1 ps, so the 5% derate, the clock
pin's slew in the block (16 to 18 ps) and the arcs from clk enter both
alike. The views' constraints carry no driving cell, and the port budget
procedures that they source set none. A driving cell on clk would have
moved every arc by about 25 ps.

Two more causes remained. In functional mode flat timing finds every tile's
``scan_out`` held low, since it is the chain's last flop ANDed with
``scan_en``. The views keep their scan arcs for shift, so the block's
timing on them timed 248 scan links that flat timing leaves out, and the
check counted each as a fault. The paths between the block's scan ports
and tile 0's ``scan_in`` and tile 15's ``scan_out`` start or end at a block
port, whose budget counts from the mean clock arrival at the registers.
Flat timing averages over the 97,376 tile flops as well, and the block
timed on the views only over its own. The mean moves by 10.7 ps at SS::

    FAIL  SS port reference    mean clock arrival 391.0 ps flat, 401.7 ps with the model,
                               which moves the paths to and from block ports by 10.7 ps

2. Fixes
========

The views' parasitics are extracted again from the tile's DEF, with the
kit's rules and via resistance, as sign-off extracts them. The resulting
SPEF equals sign-off's own line for line, apart from its date.

The block's constraints hold the tiles' ``scan_out`` pins at 0 in
functional mode, as flat timing finds them. Scan shift keeps the arcs.

The check compares both modes, since the links between tiles carry data
only in shift. It reports every tile instance on a line of its own per
mode, corner and check, fails when the flat table lacks a port of the
model, and names the block port and the share of the port reference for
each miss on such a path. The difference is still judged whole against
10 ps.

3. Results
==========

The table compares the check's figures on the B05 block with the T05
views (functional mode only, as the check then ran) and with the T06-views
set. Each cell gives the largest difference at any tile port in ps and the
number of ports beyond 10 ps or timed in one analysis only.

=================  ===============  ===============  ===============  ===============
Mode, corner       T05 setup        T05 hold         T06 setup        T06 hold
=================  ===============  ===============  ===============  ===============
func SS            16.8, 631        25.7, 581        6.4, 0           14.9, 8
func TT            17.9, 470        20.0, 452        5.1, 0           10.3, 8
func FF            17.7, 497        16.9, 489        6.1, 0           8.0, 0
shift SS           not run          not run          10.3, 2          14.9, 8
shift TT           not run          not run          5.1, 0           13.7, 16
shift FF           not run          not run          6.1, 0           8.0, 0
=================  ===============  ===============  ===============  ===============

At every compared port whose paths start and end at registers, the
largest difference is 6.1 ps, in either mode and at any corner. Every remaining miss is
at one of the 16 ports that face a block port, tile 0's ``scan_in`` and
tile 15's ``scan_out``. With the reference share taken out, those differ
by at most 4.3 ps in functional mode and 7.9 ps in shift::

    FAIL  func SS hold    5799 ports compared, 329 unconstrained in both, largest difference
                          14.9 ps at gen_tile[0].u_tile/scan_in[7] (flat 112.2, model 127.1);
                          8 beyond 10.0 ps, first gen_tile[0].u_tile/scan_in[7] 14.9 ps from
                          scan_in[15], 10.7 ps of it the port reference
    FAIL  shift TT hold   6047 ports compared, 81 unconstrained in both, largest difference
                          13.7 ps at gen_tile[15].u_tile/scan_out[2] (flat 114.9, model 101.1)

The port reference moves by 10.7 ps at SS, 7.7 ps at TT and 5.1 ps at FF.
It follows the block's clock tree, not the views. These 16 ports meet
10 ps once the mean clock arrival at the block's own registers comes
within 5.8 ps at SS and 4.0 ps at TT of the mean over all registers,
which the tiles' flops dominate. The check fails until then. In functional mode 329 ports are untimed in both
analyses (the held scan links, ``scan_en`` and tile 15's unloaded
``cfg_out_data`` and ``cfg_out_slot``), and in shift 81.

The check was seen to fail on a bad input. A copy of the SS view with the
setup tables of ``pix_data[11]`` raised by 15 ps failed at every instance::

    FAIL  func SS setup gen_tile[0].u_tile   largest -15.0 ps at pix_data[11], 1 ports beyond
                                             10.0 ps or timed in one analysis only
    FAIL  func SS setup   5799 ports compared, ...; 16 beyond 10.0 ps, first
                          gen_tile[0].u_tile/pix_data[11] -15.0 ps

A model run without its flat table failed as well (``no flat table``).

4. M3 Spacing at the Tiles' Lower Edge
======================================

Sign-off's DRC of B05 found one M3.S.6 marker at (445.63, 34.54). In the
merged GDS, the top's M3 wire of net ``_07788_`` ends at y = 34.529 below
tile 10, whose lower edge lies at 34.560. The tile's own M3 there is the
enclosure of a via stack from its VDD rail to an M5 strap, and it reaches
17 nm below the outline, to 34.543. The two corners stand 9 nm and 14 nm
apart. Each tile has twelve such stacks, six on each edge, and its M4 and
M5 shapes and its M1 and M2 rails also cross the outline by 9 to 23 nm.

The abstract of T05 cut every obstruction to the outline, so the block's
router never saw these shapes. The same geometry gives a top M3 wire
within 20 nm of a tile via stack at four places in B05, at x = 231.88 and
242.82 (tile 5), 445.63 (tile 10) and 531.22 (tile 12). The deck ran on 392
of 1,960 windows and found only the third. B03's marker at (205.44, 34.54)
is of the same kind.

The T06-views abstract keeps each rail and via-stack shape past the
outline as an obstruction of its own, with its drawn width as design rule
width. Every tile metal shape past the outline in the tile's GDS is now
covered by an obstruction or a pin. Read with the new abstract, the
router's checker flags the B05 routing at exactly the four places above
and nowhere else along the tiles' lower edge. Without the design rule
width it also flagged 67 M4 wires 60 nm below the edge, because it took
the shapes as part of the wide closed layer. No pin lies within 100 nm of
the new shapes. The block has not been routed again on this abstract, so
sign-off's DRC of it is still to be run.

5. Not Run
==========

The tile's committed views still hold T05's, so sign-off's ``rebuilt``
check of the tile fails until they are written again. Neither level was
signed off on the new views, and the block's crossings and exceptions
checks have not yet seen the case on the tile pins.
