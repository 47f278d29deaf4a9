=====================
Run 036: release 1.5
=====================

``signoff run --release`` ran with each configuration on run 035's build, in its clone beside the locked limits, at commit 3cfb213 with the ``runs/signoff.csv`` that run 035 wrote with ``--record``. The commits after 68c8c42 up to that one change only records and documents. The two ran side by side on separate cores, in 13 and 12 minutes::

    signoff run signoff/donkey_chk.toml -j 8 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS donkey_chk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/donkey_chk_1050.toml -j 8 --release
    SIGNOFF PASS donkey_chk_1050: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and record checks were made in both and passed, so release 1.5 is the layout of run 035, signed off at 1.0 GHz and in the 1.05 GHz grade with nothing open. Every figure equals that of run 035. The control mutant that survives (``!cfg_ack_sync`` stuck at 1 in the configuration start) is the one that releases 1.3 and 1.4 left, and the specification, section *Crossings*, says why no bench can tell it apart.

The hand-off folder was then built again with ``make handoff`` from commit 48b3160, which carries run 035's figures in the integration notes and both grades' port timing tables. The views, the GDS and the pin orders were not remade, since their inputs had not changed. The folder holds both grades' assembly constraints, and its ``integration.rst``, ``integration_ports.rst``, ``integration_spares.rst``, ``integration_pins.rst`` and ``bus_plan.rst`` equal that commit's files byte for byte.

The trial metal-only ECO was not run on this release, and its record stays release 1.3's.
