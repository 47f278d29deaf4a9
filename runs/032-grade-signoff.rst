=========================================================
Run 032: the 1.05 GHz grade signed off on run 031's build
=========================================================

``signoff run signoff/donkey_chk_1050.toml --record -j 6`` ran on run 031's build in its clone, advanced to commit 16e165f. That commit adds the grade's power workload, ``test=workload +period_ns=0.952``, and changes no input of the build: the flow, the constraints, the RTL and the bench are those of 143da1e. It took 21 minutes::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS donkey_chk_1050: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: power_mw=167.5

Every figure other than power and IR drop equals run 031's grade run. Power at TT with the workload's activity rises from 161.2 mW at 1.0 GHz to 167.5 mW at 1.05 GHz, and the static drop from 1.46% to 1.51%. Both are estimates, because the macros count at the 2 mW that the specification sets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031, grade
     - Run 032
   * - Verdict
     - SIGNOFF FAIL: power, ir
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, TT, FF (ps)
     - +10.4, +172.8, +225.4
     - the same
   * - Hold at SS, TT, FF (ps)
     - +18.9, +12.7, +2.2
     - the same
   * - Port registers about the mean arrival
     - 36.5 ps
     - the same
   * - Power at TT, IR drop
     - not known
     - 167.5 mW, 1.51%
