=======================================================
Run 019: make signoff with gate copies and wide nets
=======================================================

``make signoff CPUS=0-7 SIGNOFF_ARGS=--record`` in a fresh clone of commit 8485305 with no ``build/``, which has run 018's two fixes. While the flow ran, the clone was moved to commit b355567, which drops the data slew row from ``signoff/pending`` (with that row in place, a passing electrical check fails the run as stale). That commit also carries commit bd212e0's change to the clock stage, which this build did not use: every flow stage had already been judged against 8485305's scripts when the clone moved. The flow took 83 minutes to the hand-off folder and the sign-off command 11 minutes.

Verdict::

    SIGNOFF PASS donkey_chk: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's usual folder, so the lock was not compared in this run (``make ci`` compares it).

Of the project's own checks, scan-sim, reset-x, bus-plan-check and cell-targets passed and clock slew failed, which the pending list held. The next check, check-views, found the clock stage's script changed and began to build the design again from the clock stage; it was stopped, so check-views and the failing cases after it did not run in this run. At SS, 16 inputs of the east event tree's leaf buffers read over 60 ps, worst 65.4 ps, in both modes: the root of the event gate's east copy drives 16 buffers as a BUFx12f, as run 018 found on the same placement. TT read 52.6 ps and FF 50.9 ps at worst. Commit bd212e0 keeps such a root a BUFx24; run 020 is the run of that commit.

Figures
=======

Slack in ps, from sign-off:

============  ========  ========  ========  =======  =======  =======
Mode          Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
============  ========  ========  ========  =======  =======  =======
func          +8.7      +131.2    +177.3    +8.1     +4.3     +3.3
shift         +603.6    +697.2    +749.2    +8.1     +4.3     +3.3
============  ========  ========  ========  =======  =======  =======

The worst setup path at SS runs from ``u_retire.br_valid_q[0]`` to ``u_retire.boq_wr_code[88]``, and the worst hold path at every corner from ``u_status_station.q[20]`` to a scan input in ``u_cfg``.

- Data slew: no pin over 320 ps; worst 319.0 ps at SS at ``place13856/A``, the far load of a two-load net that crosses the column from a BUFx5 at (53.7, 145.3) to loads at x = 23 um, 103 um apart in y (global routing estimated 235.2 ps; 42.5 fF of extracted wire). The next pin read 301.3 ps.
- Clock-pin slew at TT: 34.1 ps, worst register. Port skew at SS: 34.2 ps on ``clk``, 9.5 ps on ``hclk``.
- ECO: one threshold-voltage swap (setup), from -10.1 to +8.7 ps at SS.
- SLVT 1.65% (945 of 57,339 cells); cell area 7,870.5 um2; IR drop 1.46%; power 160.9 mW (estimates).
- DRC: no marker beyond the 15 rules that stock blocks break; LVS, routing, equivalence, gate simulation, crossings, coverage (99.6% and 98.8%) and mutants (100% and 95%) passed.
