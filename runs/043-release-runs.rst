=====================================================
Run 043: the sign-off command's release runs on 040
=====================================================

``signoff run --release`` ran with each configuration on run 040's build, in a clone beside the locked limits at commit 74f16be, which takes run 039's hold rows out of ``tb/pending`` and carries the ``runs/signoff.csv`` that run 040 wrote with ``--record``. The commits after a0c3275 up to that one change only records and documents. The two ran side by side, the 1.0 GHz run on four cores and the grade's on three::

    taskset -c 8-11 signoff run signoff/donkey_chk.toml -j 4 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1167 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS donkey_chk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    taskset -c 12-14 signoff run signoff/donkey_chk_1050.toml -j 3 --release
    SIGNOFF PASS donkey_chk_1050: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 040. These runs judge only what the sign-off command checks. The project's own clock-slew check still fails on this build (60.1 ps at one pin at SS, run 040), so release 1.6 is not signed off. The own checks were not run again, and the hand-off folder and the integration notes were not remade from this build, so they stay release 1.5's.
