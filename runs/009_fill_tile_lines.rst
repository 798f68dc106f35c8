Fill clear of the tile lines
============================

Run 8's database was streamed again with the fill of commit eb17d5b, which keeps each 250 um tile's metal fill
0.21 um inside the tile, so that pieces of two tiles keep the filler spacing. Only the GDS stage ran.

.. code-block:: text

   make fill-rules (merged fill of the whole die, filler width 1.0 um, spacing 0.42 um)
               run 8's GDS       run 9's GDS
   Metal2      6 / 7             0 / 0          (narrower / closer)
   Metal3      3 / 8             0 / 0
   Metal1, 4, 5   0 / 0          0 / 0
   FIGURE fill_rule_markers      24              0

The 24 markers of run 8's GDS are the 24 that the sign-off's extra rules found on run 7, at the same places. The fill
densities stay within 0.1 point of run 8's (Metal2 51.5% of the core and ring with the drawn metal, Metal5 52.7%).

The sign-off's DRC was started on this GDS (``signoff run signoff/lena_adm.toml --only drc``). When this record was
written, the front-end and back-end main rules, the density rules, the wells and five of the six extra rule sets
(the filler rules among them) had finished with no marker. The last extra rule set, which found nothing on runs 6 to
8, was still running, so the run has no verdict.
