Mutants
=======

Runs: ``signoff run --only coverage,mutants`` on the RTL of commit a36d1c7, first with the eleven bench runs of that commit, then with the twelve runs and the regenerated cases of commit aefb108. The draw is the same in both, because the RTL did not change.

The first run caught 24 of 30 mutants over all modules, under the bar of 26, and 19 of 20 in control logic::

    fail all: 80 % (at least 85), 24 of 30 caught
    survivor 0:  u_combine.offset_addr_q[2] inverted in 'if (run & pick_valid_q) begin'
    survivor 23: u_combine.pick_diag_q stuck at 0 in 'if (run & pick) begin'
    survivor 24: u_array first2_q, 'else if (run)' stuck at 1
    survivor 27: u_recip m_q[11] stuck at 0 in 'm_q[16:1] == 16'hFFFF'

Survivors 0, 23 and 24 change what a register does while ``run`` is low. Every core register sits behind a unit clock gate that closes while ``run`` is low, so in normal operation the register is not clocked at all and its own enable is never tested. The gates are only a power saving, and ``test_mode`` holds them open, so we added a bench run with ``test_mode`` = 1 and random stalls on both links (``+test=stalls +seed=3 +gates=open``). Three copies of the RTL in which one group of registers ignores ``run`` pass every other run and fail this one. Survivor 27 is the saturation of the normalized squared magnitude when it rounds up to one. No case had such a diagonal, so the zerodiag and saturate cases now contain 24 of them, found by search in the model.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Coverage (lines, branches)
   * - a36d1c7, eleven bench runs
     - 24 of 30
     - 19 of 20
     - passed
   * - aefb108, twelve bench runs
     - 28 of 30
     - 19 of 20
     - 98.2%, 97.9%
   * - 168b43a, new draw after the bank write registers and the result chain
     - 27 of 30
     - 18 of 20
     - 98.2%, 98.0%
   * - 15d1d52, frozen RTL (reset branches, BIST hubs and joins, shadow bank write registers)
     - 27 of 30
     - 18 of 20
     - 98.3%, 98.0%
   * - 814c0d1, register bits that synthesis drops as unused removed
     - 27 of 30
     - 18 of 20
     - 98.3%, 98.0%

Three mutants survive, and we found no test that can catch them, because none changes an output:

* ``g_lane[6].u_lane.res_im_q[1]`` stuck at 0. The combiner adds the result register to the offset word, whose low 14 bits are ``14'h2000``, and shifts by 14. The sum's bits 0 to 12 can never carry into bit 14, so bits 0 to 12 of a result register never reach ``out_data``. The proof did not finish within its time.
* ``u_norm.wr_col`` not reset. It is loaded at the same edge that sets the write valid, which reset clears, so no write ever uses a value from before reset.
* ``s1_valid_q`` inverted in the normalizer's gate enable (control). Every register of the unit has an enable of its own that includes ``run`` and a term already in the gate enable, so the extra gate openings change nothing, and when the term matters the gate is held open by another.

The RTL of commit 168b43a changed the draw. Its survivors are the result register bit of lane 6 again (``res_im_q[1]``, equivalent as above), a lane write decode bit (``wr_col[0]`` stuck at 1 in lane 5, whose extra write of column 4's entry at the same address is always overwritten by column 5 in the next cycle), the normalizer's gate term as above (control), and two mutants of the new result chain's shift counter (``shift_count_q[2]`` stuck at 0 in lane 2 and ``shift_q`` stuck at 1 in lane 7, control). The last two keep shifting zeros after the collection and keep the lane's clock gate open, which changes power but no output. The bench cannot see a gate enable, so they are left to the idle power check, which was not run on that netlist.

The frozen RTL of commit 15d1d52 changed the draw again (run so_func4, ``signoff run --only coverage,mutants``). Four of its five survivors are those above: the lane write decode bit (``wr_col[0]`` stuck at 1 in lane 5), the result chain's shift counter and shift flag (``shift_count_q[2]`` in lane 2, ``shift_q`` in lane 7, control), and the normalizer's gate term (control). The new one is ``test_mode`` stuck at 0 in the select of the reset synchronizer's own output. In test mode every unit takes ``rst_n`` straight from its branch select, so the synchronizer's output reaches only the release registers, whose outputs the branch selects then ignore. The select keeps the release registers' own reset pins on the port during scan, which no functional output shows, so the mutant is equivalent at the outputs. To cover the branch selects themselves, the run with every gate held open now takes one more reset in test mode and checks that ``in_ready`` is high at the third edge after the release; a copy of the RTL whose branch selects are not bypassed fails that run, and this mutant passes it, as expected.

Commits cb1edd3 and 814c0d1 remove the register bits that synthesis dropped as unused, among them bits 0 to 12 of the result registers, whose mutant survived in the first two draws. The run on 814c0d1 (so_func, ``signoff run --only lock,design,bench,coverage,mutants``) passed all 15 bench items and left the same five survivors as the frozen RTL, so no new test was needed.

Release 2.0's RTL (commit dc55b63) changed the draw again (run so_m1, ``signoff run --only coverage,mutants``): 27 of 30 (90%) and 19 of 20 in control (95%), with 98.5% of lines and 98.4% of branches. Its four survivors are survivors above: ``test_mode`` stuck at 0 in the synchronizer's own select (the report names the net by one of its loads, a lane bank's BIST gate), the lane write decode bit (``wr_col[0]`` stuck at 1 in lane 5), the result chain's shift counter (``shift_count_q[2]`` in lane 2) and the normalizer's gate term (control). None of the new gates, their enables or the BIST exit count survived, so no new test was needed.
