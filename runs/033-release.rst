=====================
Run 033: release 1.4
=====================

``signoff run --release`` ran with each configuration on run 031's build, in its clone of commit 16e165f beside the locked limits, with the ``runs/signoff.csv`` that runs 031 and 032 wrote with ``--record``. The two ran side by side on separate cores, in 18 and 19 minutes::

    signoff run signoff/donkey_chk.toml --release -j 8
    SIGNOFF PASS donkey_chk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/donkey_chk_1050.toml --release -j 6
    SIGNOFF PASS donkey_chk_1050: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check and the record check were made in both and passed, so release 1.4 is the layout of run 031, signed off at 1.0 GHz and in the 1.05 GHz grade with nothing open. Every figure equals that of run 031 at 1.0 GHz and of run 032 in the grade. The control mutant that survives (``!cfg_ack_sync`` stuck at 1 in the configuration start) is the one that release 1.3 left; the specification, section *Crossings*, says why no bench can tell it apart.

The hand-off folder was then built again with ``make handoff`` from commit f77da63, which carries run 031's figures in the integration notes and both grades' port timing tables. The views, the GDS and the pin orders were not remade, since their inputs had not changed. The folder holds both grades' assembly constraints, and its ``integration.rst``, ``integration_ports.rst``, ``integration_spares.rst``, ``integration_pins.rst`` and ``bus_plan.rst`` equal that commit's files byte for byte.
