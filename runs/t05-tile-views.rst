.. ============================================================================
.. t05-tile-views.rst : tile timing views with scan arcs
.. ============================================================================

===============================
T05 Tile Views with Scan Arcs
===============================

The block's sign-off of run B03 found 128 tile-to-tile scan links untimed
in both modes, and read them as asynchronous crossings::

    fail unlisted/func: 128 crossings with no [[crossing]] entry:
         gen_tile[8].u_tile.scan_out[7] (asynchronous) to gen_tile[9].u_tile.scan_in[7] (clk)
    fail endpoints/func: 128 endpoints are unconstrained: gen_tile[10].u_tile/scan_in[0], ...

The tile's timing views were written under the functional constraints,
where scan_en is held low. Each scan_out is the AND of the chain's last
flop with scan_en, so the view wrote it as a constant with no arc, and the
next tile's scan_in had no clocked source at the block. One view must serve
both modes of the block, so the views are now written with scan_en free.
scan_out gains its arcs from clk and scan_en, and every functional arc
stays as it was (the setup table of pix_data[11] and the clock-to-output
table of req_data[40] are unchanged at SS).

The tile layout is that of T04. Its whole sign-off run was repeated with
the new views and passed, with the record check now judged against the
figures of T04::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        30 of 30 items passed, 270 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ta_tile: 28 passed; not applicable: frozen, macros, antenna, levels, goals, faults

Every figure equals that of T04 (setup +23.4 ps at SS, hold +7.4 ps at FF,
26,525 cells, 2.70 mW). The tile's 200 ps insertion limit is still missed
at the latest flop, as in T04. The DRC deck ran on 36 of the die's 96
windows, as sign-off samples them.

When the stream scripts of the two levels were merged (B05), make streamed
the tile's GDS again, by the same steps for a design without blocks but
with new time stamps, so the block's levels check no longer found a tile
run on that GDS.
The whole tile run was repeated on it and gave SIGNOFF PASS again, with
the same figures and 28 checks passed. The excerpt of the tile's log is
from this repeat.
