Fill of the partitions in their own GDS
=======================================

Until release 1.0.1 the chip's fill was drawn by the top alone, as plain shapes in the top cell,
also inside the three pairs' outlines between their routes. The top's DRC takes each pair as a
black box and counts no marker inside it, and the pair's own run never saw that fill, so no
counted run checked the fill over the pairs. The extra-rule run of release 1.0.1
(``runs/2026-12-21-extra-drc-and-antenna.rst``) shows what the top's view of a pair looks like.

Markers inside the pairs
------------------------

That run left markers inside the pairs' outlines which the sign-off command did not count:

=======  =======  =========================================
rule     markers  example (um)
=======  =======  =========================================
M2.a     5        (827.895, 1672.165) to (827.900, 1672.295)
M2.b     13       (872.740, 712.840) to (872.765, 712.885)
M2.d     627      (1167.255, 1775.615) to (1167.465, 1775.905)
M3.d     166      (487.055, 1525.335) to (487.345, 1525.545)
M4.d     13       (534.72, 1721.58)
=======  =======  =========================================

Every one lies on the pair's own routing, and none on fill: no M2 marker comes within 2 nm of a
fill shape. As its checked layout shows, the top's run takes in a black box's metal only near the
top's own shapes, and the fill between the pairs' routes drew most of the routing into that view,
but in pieces. In a window of 100 um inside a pair the view held 871 of the 932 um2 of the pair's
Metal2, with some wires cut from their via pads and some pads from their wires. The first M2.a marker is a patch of 5 by 130 nm that the router draws to close the
notch between a Via1 and a Via2 pad on a wire of 0.2 um. Without the pads it stands alone, under
the least width. The M2.d marker is a lone Via2 pad of 0.061 um2 without its wire. The same shapes
are clean in the pair's own run, extra rules included. With the top's fill kept out of the pairs,
the view holds only the pairs' metal near their edges (0.3 um2 of Metal2 deeper than 20 um inside
a pair), and none of these markers comes back.

The change
----------

- ``flow/fill.py`` holds the fill procedures that the chip and the partition share.
- ``flow/track_pair/fill_gds.py`` fills the partition's final GDS into ``6_fill.gds``, on every
  layer that the partition draws. TopMetal2, on which the top's straps cross the pairs, is left to
  the top. Fill keeps its gap from the outline, where the top's own wires and cells may stand.
- Each pair outline is one density window, in which Metal1 to Metal5 must reach 35%. Metal3 and
  Metal4 now fill at the least gap, as Metal2 did. A layer still under 37% after the grid passes
  gets pieces that follow the free room's own outline, at most 4.58 um square, and Activ gets
  such pieces too.
- ``chip_gds.py`` keeps the top's fill out of every pair outline and stops on a pair without fill
  of its own (``make chip-fill-bad`` streams the top with the unfilled pair and must see it stop).
- The pair's sign-off, its hand-off, the top's GDS merge and the top's ``[macro]`` entries read
  ``6_fill.gds``.

Runs
----

The layouts are those of release 1.0.1: the pair's fill was drawn into its final GDS, the top was
streamed again with it, and the chip GDS was filled anew. No layout stage ran.

The pair, ``signoff run signoff/track_pair.toml --only drc,lvs`` in ``build/signoff/track_pair_whole``:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 253 s
   PASS  drc          3 of 3 items passed, 502 s
        note: density was not checked

The sign-off command checks no density on the partition by default. A copy of its configuration
with ``density = true`` (``build/so_fill_pair_density``) gave:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 482 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (383.28, 383.67) in track_pair

TopMetal2 belongs to the top over the pairs, so the pair alone cannot meet TM2.c, and its
configuration keeps the command's default. Every other density rule passes on the pair alone.

The chip, ``signoff run signoff/tiller_rlr.toml --only drc`` in ``build/so_fill_top1``, 932 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 932 s
        note: black boxes, not checked inside: track_pair (passed in build/signoff/track_pair_whole/report.json)
        note: not counted: 667 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The chip with the kit's extra rules, ``make extra-drc-tiller_rlr`` (``build/review/extra_drc``),
1,122 s:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1120 s
        fail rule/Pad.dR: 48 of 'Min. recommended Pad to EdgeSeal space ...' at (2417.73, 1463.00) in tiller_rlr, ...

Pad.dR is the pad ring's, as before. No report of either chip run holds any other marker, counted
or not, apart from the 667 Pad.fR markers where a bond pad meets its I/O cell. The pair's runs
hold the kit's extra rules too.

The top's density deck counts the pairs' shapes, their fill included. Global density from the
kit's deck, in percent:

=========  ===========  ==============  ===============
layer      pair alone   chip, 1.0.1     chip, this fill
=========  ===========  ==============  ===============
Activ      35.51        38.30           39.10
GatPoly    23.86        17.16           18.36
Metal1     39.32        39.70           41.63
Metal2     38.07        44.54           45.96
Metal3     39.82        45.65           53.65
Metal4     43.70        46.39           55.79
Metal5     41.75        46.25           49.03
TopMetal1  36.41        48.60           49.24
TopMetal2  0.00         43.31           35.92
=========  ===========  ==============  ===============

The pair's fill takes 100 s, and the chip's 456 s, against 504 s for the fill of release 1.0.1 on
the same machine.

Left open
---------

- The pair's Activ stands 0.51 points over its least of 35%. Activ fill may only go outside the
  cells, and the rows leave little room.
- Metal3 and Metal4 of the chip now stand 6.4 and 4.2 points under the global most of 60%.
- The ECO's chip GDS was not built again with the filled pairs.
