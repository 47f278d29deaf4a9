=====================
Run 022: release 1.2
=====================

``signoff run signoff/donkey_chk.toml --release`` ran on run 021's build, from a clone of commit cc43501 whose ``build/`` was run 021's, on seven cores in 14.3 minutes. Commit cc43501 differs from run 021's commit 0500781 only in records and documents: it empties ``signoff/pending`` and holds the ``runs/signoff.csv`` that run 021's ``--record`` wrote, which the release compares::

    PASS  electrical   13 of 13 items passed, 211 s
    PASS  clocks       16 of 16 items passed, 849 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS donkey_chk: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore the design of run 021 with nothing open. Every figure equals run 021's, and the hand-off folder of run 021 (``build/flow/handoff``) is the release's hand-off: the GDS of 83,794,240 bytes, the LEF, one Liberty model and one SPEF per corner, both netlists, both mode SDCs, the pin orders, the bus plan and the integration notes. The integration notes in that folder are the copy from before run 021's figures were written into them; ``make handoff`` on a later commit copies the current ones.
