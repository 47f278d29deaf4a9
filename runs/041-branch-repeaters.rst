=========================================================
Runs 041 and 042: clock branch repeaters sized to BUFx24
=========================================================

Run 040 left one clock-tree pin at 60.1 ps of slew at SS. Its driver, ``wire16431``, is a repeater that ``repair_clock_nets -max_wire_length 50`` added at the clock stage. It took over a branch of 14 leaf buffers spread over 40 um, and the flow had sized it to a BUFx12f like every other repeater.

Commit dd2fe7c sizes a new repeater that drives more than 8 loads to a BUFx24 (LVT) instead. The run restarted at the clock stage from run 040's placement database, whose inputs are those of run 040 by content, and was judged at global routing. Five repeaters changed::

    clock: repeater wire16431 drives 14 loads and is now BUFx24_ASAP7_75t_L
    clock: repeater wire16432 drives 13 loads and is now BUFx24_ASAP7_75t_L
    clock: repeater wire16433 drives 10 loads and is now BUFx24_ASAP7_75t_L
    clock: repeater wire16434 drives 9 loads and is now BUFx24_ASAP7_75t_L
    clock: repeater wire16436 drives 12 loads and is now BUFx24_ASAP7_75t_L

Global routing ended with less setup and hold margin than run 040, and the port registers' spread about the mean arrival grew from 38.8 to 47.4 ps, next to the grade's 47.6 ps limit:

.. list-table::
   :header-rows: 1

   * - At global routing
     - Run 040
     - Run 041
   * - Setup at SS, 952 ps (ps)
     - +50.5
     - +41.7
   * - Hold at FF (ps)
     - +10.0
     - +5.8
   * - Latest port register after the mean arrival (ps)
     - 38.8
     - 47.4
   * - Macros ahead of the mean (ps)
     - 37.8 to 43.8
     - 39.6 to 47.2

The latest port register is ``u_retire.br_taken_q[0]``, in both runs. Timed at the clock stage with placement parasitics, its clock arrives 9.3 ps later in run 041, all of it at one repeater::

    run 040:  12   20.0   23.7   20.6  439.5 ^ wire16436/Y (BUFx12f_ASAP7_75t_SL)
    run 041:  12   20.1   17.8   30.6  449.6 ^ wire16436/Y (BUFx24_ASAP7_75t_L)

The repeater was SLVT in run 040 by the end of the clock stage, and the LVT BUFx24 that replaced it is 10 ps slower although it drives the same wire with a sharper edge. Sign-off's port spread had read 2.5 ps above the global-routing figure in run 040, so this layout would most likely have missed the grade's port limit. The run was stopped during detailed routing.

Run 042 made the same five repeaters SLVT BUFx24 and again restarted at the clock stage from run 040's placement. The repeaters' own delay came back, but the tree as a whole did not:

.. list-table::
   :header-rows: 1

   * - At global routing
     - Run 040
     - Run 041
     - Run 042
   * - Setup at SS, 952 ps (ps)
     - +50.5
     - +41.7
     - +47.1
   * - Hold at FF (ps)
     - +10.0
     - +5.8
     - -0.1
   * - Mean arrival at the port registers (ps)
     - 429.8
     - 430.7
     - 432.5
   * - Latest port register after the mean (ps)
     - 38.8
     - 47.4
     - 44.1

The repeaters are added and sized after the tree builder has balanced the branches, so a change of size moves their registers against the rest. In both trials the latest port register ended later than in run 040. In run 042 that register's branch was not traced stage by stage, so why it arrived later with a faster repeater is not known. Both trials left less room than run 040 on the port spread, whose grade limit is 47.6 ps, and on hold at FF, so the sizing was taken out again and the flow is run 040's. A repair of the 60.1 ps pin must act before the tree is balanced, for example by limiting the loads that one repeater may take over, and has not been tried.
