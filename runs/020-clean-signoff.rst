==============================================
Run 020: make signoff with BUFx24 gated roots
==============================================

``make signoff CPUS=8-14 SIGNOFF_ARGS=--record`` in a fresh clone of commit bd212e0 with no ``build/``, which keeps a gated tree's root a BUFx24 when it drives more than 8 buffers. During global placement the clone was moved to commit b355567, whose flow files are those of bd212e0; it drops the data slew row from ``signoff/pending``. The run took seven cores.

Verdict::

    SIGNOFF FAIL donkey_chk (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Data slew
=========

::

    fail slew/func/SS: 4 pins over; worst place13918/A 0.3519 ns (at most 0.32), clone18975/A 0.3272 ns (at most 0.32)
    fail slew/func/TT: 4 pins over; worst place13918/A 0.334 ns (at most 0.32), clone18975/A 0.3277 ns (at most 0.32)
    fail slew/func/FF: 5 pins over; worst clone18975/A 0.3401 ns (at most 0.32), clone18969/A 0.34 ns (at most 0.32)

Two nets, neither caught by the wide-net repair:

- ``net13918``: a BUFx5 at (51.5, 141.8) drives two loads at x = 23 um, at y = 110 and 221: across the column and 111 um along it. Global routing estimated 242.3 ps at the far load, and extraction read 351.9 ps (1.45 times), with 46.9 fF of wire against 38.3 fF estimated. Run 019 had the same kind of net (``net13856``) at 319.0 ps.
- ``net14727``: the 33-load select of the SCB head loop. The wide-net repair brought it to 192 ps, but the timing repair after it cloned two of its loads to (50, 96) and (59, 97), 66 um from the driver, and the net then read 229.2 ps at global routing and 327.2 ps after extraction.

The ECO stage found the 5 pins and swapped 2 drivers, which did not clear them: the slew is in the wires.

Commit 495a7d9 gives nets of 100 um or more the wide nets' margin, and repeats the repair after timing repair, followed by setup repair without gate clones and hold repair. On this run's clock tree, global routing then ended with no such net over 191.7 ps, setup +49.2 ps and hold +0.2 ps.

Clock slew
==========

The own clock-slew check failed at every corner on one pin, ``u_log.u_a_icg.u_cell/CLK``: 91.5 ps at SS, 83.2 ps at TT and 79.8 ps at FF. The log gate sits at the column's west edge, and the tree feeds it from a wire repeater at the east edge (``max_length15829``, at 44.9, 96.9 um). Global routing sent that net's route west to the die's edge (guides from x = 0 to 45.6 um) and estimated 86.4 ps; run 019 routed the same net, from the same place, straight over the column in 41.0 ps. The east event tree's leaf buffers, 65.4 ps in run 019, now read under 60 ps with its BUFx24 root. The other own checks passed.

Figures
=======

Slack in ps, from sign-off:

============  ========  ========  ========  =======  =======  =======
Mode          Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
============  ========  ========  ========  =======  =======  =======
func          +13.1     +120.1    +168.7    +10.7    +6.4     +2.5
shift         +577.8    +683.0    +743.9    +10.7    +6.4     +2.5
============  ========  ========  ========  =======  =======  =======

- ECO: 20 threshold-voltage swaps; setup at SS from -14.5 to +13.1 ps, hold at FF from -1.5 to +2.5 ps.
- Clock-pin slew at TT 33.9 ps; port skew at SS 31.4 ps on ``clk`` and 10.2 ps on ``hclk``.
- SLVT 1.66% (950 of 57,374 cells); cell area 7,873.9 um2; IR drop 1.46%; power 160.9 mW (estimates).
- DRC, LVS, routing, equivalence, gate simulation, crossings, coverage (99.6% and 98.8%) and mutants (100% and 95%) passed.
