=====================================================
Run 046: the sign-off command's release runs on 044
=====================================================

``signoff run --release`` ran with each configuration on run 044's build, in a clone beside the locked limits at commit 94467b1, which empties ``tb/pending`` and carries the ``runs/signoff.csv`` that run 044 wrote with ``--record``. The commits after 689a82a up to that one change only records and documents. The two ran side by side on seven cores each::

    taskset -c 0-6 signoff run signoff/donkey_chk.toml -j 7 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS donkey_chk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    taskset -c 7-13 signoff run signoff/donkey_chk_1050.toml -j 7 --release
    SIGNOFF PASS donkey_chk_1050: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 044. With run 044's own checks, which all passed, this signs off release 1.6 at both grades. The integration notes' port timing tables, power, clock and sign-off figures and the layout pictures were remade from run 044's build (``make port-table PORT_RUN=044``, ``pin-table``, ``spare-table``, ``picture`` and ``routed-picture``). The pin and spare tables came out unchanged.
