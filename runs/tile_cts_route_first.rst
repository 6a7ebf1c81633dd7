Tile clock tree and first routing attempt
=========================================

``make cts-sfa_tile`` built the clock tree and repaired setup and hold at both corners; the routing
script then ran global and detailed routing on the result.

What the tools said::

    tree, before repair      setup -21.9 ps SS   hold -56.8 ps FF   insertion 343 / 209 ps
    after CTS repair         setup  +2.3 ps SS   hold  +7.0 ps FF   spread 97 ps at SS
    global route             setup -90.1 ps      hold -13.1 ps
    after repair at GRT      setup -58.0 ps      hold -33.4 ps      (legalization moved cells 92 um)
    detailed route           36,046 violations after iteration 0, 24,325 at 70% of iteration 1

Diagnosis
---------

- Hold repair at the tree added 9,073 buffers (+6.4% area). The spread of clock arrival is inside
  each branch, not between gated and free registers.
- Global route with M2 0.35, M3 0.30 and M4 to M6 0.15 has no overflow. The stock 0.25 also
  fits; M2 at 0.50 does not.
- Legalization after repair at global route moved cells up to 92 um across fences, which undid the
  repair. Detailed routing left eolKeepOut, short and recheck markers on M2 and M3, and was stopped.

Next
----

Keep the repair buffers in their fences at legalization, lower the M2 and M3 density in the
register-file band, and route again. No GDS, SPEF or hand-off view exists yet.
