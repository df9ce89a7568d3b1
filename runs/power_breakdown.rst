Power breakdown of release 1.1
==============================

Run pb_release11 splits release 1.1's power over the workload's busy window (18,119 to 43,050 ns) at the typical corner, by unit and by kind, before any change for release 2.0. It took the hand-off netlist of so_release11 (ECO DEF c4f5b3bf...), sign-off's typical parasitics of that run, and the busy-window dump of its idle power check, a gate-level run of the workload on the same netlist:

.. code-block:: text

   python3 scripts/power_breakdown.py build/eco1/final/malatya_vpc.v \
       --spef build/signoff_eco1/run/parasitics/typ_1p20V_25C.spef \
       --vcd build/signoff_eco1/idle_power/busy.vcd

Every one of the 363,052 pins had activity from the dump. The script runs the analysis twice side by side: once with the dump, and once with every net but the clock held still, which gives each register's clock-pin power at the full clock rate. That figure, scaled by the register's clock-pin toggle rate in the window, is its clock-pin power, and the rest of its power is listed apart. A cell without a unit in its name goes to the unit of what it drives: a tree cell to the unit with most registers below it, a repair buffer to the unit of its first named load.

The total is 153.82 mW, against sign-off's 154.65 mW on the same layout with its own activity from the same workload. Sign-off splits its figure into 20.57 mW of clock network (here 20.55 in tree buffers and 0.14 in gates), 57.92 mW sequential (here 58.64 in registers), 40.67 mW combinational (39.16) and 35.50 mW in macros (35.31).

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Share
   * - Clock-tree buffers
     - 20.551
     - 13.4%
   * - Clock gates
     - 0.143
     - 0.1%
   * - Register clock pins
     - 37.972
     - 24.7%
   * - Registers, rest
     - 20.671
     - 13.4%
   * - Combinational
     - 39.155
     - 25.5%
   * - SRAM macros
     - 35.309
     - 23.0%
   * - Leakage
     - 0.019
     - 0.0%

By unit
-------

.. code-block:: text

   unit (mW)                cells  tree buf  gates  reg clock  reg rest   logic  macro  leak   total
   lane (8)                 64302    10.329  0.051     20.233    16.294  34.405  0.000  0.011  81.322
   lane bank (8 wrappers)    5108     2.655  0.042      2.872     0.850   0.118 27.897  0.001  34.435
   u_norm                   14822     3.106  0.006      7.302     0.792   2.620  0.000  0.003  13.829
   u_row_bank                 785     0.288  0.005      0.364     0.122   0.054  6.460  0.000   7.292
   u_out_link                1940     0.825  0.005      1.237     0.441   0.472  0.000  0.000   2.981
   u_out_link shadow banks   1515     0.673  0.008      0.727     0.197   0.219  0.952  0.000   2.777
   u_combine                 1650     0.528  0.006      1.076     0.709   0.260  0.000  0.000   2.580
   u_array                   1122     0.499  0.007      1.022     0.541   0.470  0.000  0.000   2.538
   u_in_link                 1224     0.712  0.005      1.012     0.247   0.093  0.000  0.000   2.069
   u_recip                  12556     0.496  0.004      0.926     0.121   0.342  0.000  0.002   1.891
   u_hub (3 BIST hubs)        619     0.221  0.000      0.648     0.182   0.004  0.000  0.000   1.055
   u_join (3 BIST joins)      660     0.143  0.000      0.448     0.128   0.018  0.000  0.000   0.737
   u_reset_sync               114     0.026  0.000      0.089     0.027   0.000  0.000  0.000   0.142
   u_cfg                      504     0.021  0.002      0.007     0.011   0.034  0.000  0.000   0.076
   top (ports)                121     0.000  0.000      0.000     0.000   0.044  0.000  0.000   0.044
   u_bist                     595     0.020  0.002      0.005     0.007   0.003  0.000  0.000   0.037
   u_stall                     17     0.009  0.000      0.005     0.001   0.000  0.000  0.000   0.015
   total                   107658    20.551  0.143     37.972    20.671  39.155 35.309  0.019 153.820

A "lane bank" is a lane's SRAM wrapper: its macro, its gate, its BIST registers and the tree to them.

Register groups
---------------

Each register takes 4.67 uW at its clock pin when clocked in every cycle, and nearly every register is. The largest groups by clock-pin power:

.. code-block:: text

   unit      register                               bits  clock pin (mW)  rest (mW)
   u_norm    u_norm.entry_q[0]                       512   2.389          -0.066
   u_norm    u_norm.entry_q[1]                       512   2.389          -0.072
   lane      g_lane[*].u_lane.acc_im_q               296   1.381           0.845
   lane      g_lane[*].u_lane.acc_re_q               296   1.381           0.858
   lane      g_lane[*].u_lane.term_im_q              264   1.232           1.374
   lane      g_lane[*].u_lane.term_re_q              264   1.232           1.357
   lane      g_lane[*].u_lane.col_q                  256   1.196           1.527
   lane      g_lane[*].u_lane.row_q                  256   1.195           1.378
   lane      g_lane[*].u_lane.wr_data_q              256   1.195           0.049
   lane      g_lane[*].u_lane.aij_q                  256   1.194           0.084
   lane      g_lane[*].u_lane.prod_col_q             256   1.194           1.188
   lane      g_lane[*].u_lane.prod_rr_q (ii, ri, ir) 256   1.194 each      1.34 to 1.42
   lane      g_lane[*].u_lane.res_aij_q              256   1.194           0.638
   lane bank g_lane[*].u_lane.u_bank.bist_rdata      256   1.193           0.350
   lane bank g_lane[*].u_lane.u_bank.bist_wdata_q    256   1.193           0.362
   lane      g_lane[*].u_lane.res_im_q (res_re_q)    192   0.896 each      0.49, 0.50
   lane      g_lane[*].u_lane.wr_addr_q               64   0.299           0.042

The row buffer words and the lane's bank write, a(i,j) and result registers hold their data in most cycles (a small or negative rest), yet their clock pins take the full 4.67 uW. The BIST registers of the wrappers, hubs and joins never load in functional operation and take 5.06 mW at their clock pins. ``prod_col_q`` loads every operand cycle, though only a capture reads it. These are the parts that the specification's power plan (Power recovery) cuts.

Check
-----

The script fails when a line of the analysis can't be read, when more than 1% of the pins have no activity from the dump, when a register has no clock-pin figure, or when its parts do not add up to the analysis's own total within 0.01%. Given a dump cut off after its header (pb_bad), it failed as it should:

.. code-block:: text

   FAIL power breakdown: no activity annotation or power report in .../pb_bad/breakdown_window.log

Not checked: the clock-pin split rests on the Liberty's internal power at the clock pin with the data still; the duty of the data pins at their held value may move it by a few percent (the negative rest of the row buffer words). Leakage is the typical corner's.

Release 2.0
===========

Run pb_release20 is the same analysis on the layout of run fl2_4, whose hand-off DEF (96efc4b8...) the release runs so_release20 and so_release20b rebuilt, with the typical parasitics of so_rec20 on that layout and the busy-window dump of an idle power check on its netlist (6.44% idle ratio in the same run). Every one of the 363,629 pins had activity. The total is 132.63 mW, against sign-off's 133.58 mW on the same layout (so_rec20).

By kind, release 1.1 against release 2.0
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Release 1.1 (pb_release11)
     - Release 2.0 (pb_release20)
     - Change
   * - Clock-tree buffers
     - 20.551
     - 16.622
     - -3.929
   * - Clock gates
     - 0.143
     - 0.351
     - +0.208
   * - Register clock pins
     - 37.972
     - 22.577
     - -15.395
   * - Registers, rest
     - 20.671
     - 18.605
     - -2.066
   * - Combinational
     - 39.155
     - 39.148
     - -0.007
   * - SRAM macros
     - 35.309
     - 35.309
     - 0.000
   * - Leakage
     - 0.019
     - 0.019
     - 0.000
   * - Total
     - 153.820
     - 132.631
     - -21.189
   * - Sign-off's power check
     - 154.65 (so_release11)
     - 133.58 (so_rec20)
     - -21.07

Each change against its expected saving
---------------------------------------

The saving of each change is read from the units that it touches, standard cells only (the macros are the same in both):

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Saving (mW)
     - Expected (mW)
   * - P1, BIST gates
     - lane wrappers, row bank and shadow bank wrappers, hubs, joins, ``vpc_bist``
     - 11.024
     - 1.895
     - 9.13
     - 6 to 7
   * - P2, row buffer gates
     - normalizer
     - 13.829
     - 7.438
     - 6.39
     - 5
   * - P3, lane group gates
     - lanes (without their wrappers)
     - 81.322
     - 74.843
     - 6.48
     - 6
   * - P4, group-set registers
     - configuration
     - 0.076
     - 0.096
     - -0.02
     - none to speak of
   * - Elsewhere
     - output link, combiner, array, input link, reciprocal, reset synchronizer, stall, top
     - 12.260
     - 13.049
     - -0.79
     -

P1 saved more than expected because the trees below the BIST gates stop as well: the lane wrappers' tree buffers fell from 2.66 to 0.79 mW. The row buffer words now take 0.08 mW at their clock pins, against 4.78 mW, and the lanes' gated groups (bank write address and data, column copy, a(i,j) and results) 1.89 mW, against 6.87 mW. The tree of the output link rose from 0.83 to 1.41 mW and the reset synchronizer's from 0.03 to 0.20 mW, which this layout's tree and its attribution to units give; the cause was not analysed further. The clock gates themselves take 0.35 mW, against 0.4 mW expected.

Release 2.1
-----------

The power breakdown own check of so_release21 (``scripts/power_breakdown.py`` on the release run's hand-off netlist, typical parasitics and busy window) against pb_release20, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0 (pb_release20)
     - Release 2.1 (so_release21)
   * - Clock-tree buffers
     - 16.62
     - 18.62
   * - Clock gates
     - 0.35
     - 0.35
   * - Register clock pins
     - 22.58
     - 22.58
   * - Registers, rest
     - 18.61
     - 18.42
   * - Combinational logic
     - 39.15
     - 38.91
   * - SRAM macros
     - 35.31
     - 35.31
   * - Leakage
     - 0.02
     - 0.02
   * - Total
     - 132.63
     - 134.19

The 1,320 spare cells form a unit of their own and take 0.00015 mW, all leakage: their inputs are tied and their flops' clock pins tied low. The 2.00 mW more in the clock-tree buffers comes with the new tree, which has one more level on the path to the mean register (runs/release21_layout.rst); the tree's split by unit was not analysed further.

Release 2.2
-----------

The power breakdown own check of so_release22 against that of so_release21, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.1 (so_release21)
     - Release 2.2 (so_release22)
   * - Clock-tree buffers
     - 18.62
     - 15.55
   * - Clock gates
     - 0.35
     - 0.34
   * - Register clock pins
     - 22.58
     - 22.59
   * - Registers, rest
     - 18.42
     - 18.33
   * - Combinational logic
     - 38.91
     - 38.83
   * - SRAM macros
     - 35.31
     - 35.32
   * - Leakage
     - 0.02
     - 0.02
   * - Total
     - 134.19
     - 130.98

The repairs add little: the reset wrapper takes 0.37 mW in all (0.23 mW of it in its tree buffers) and ``u_cfg`` 0.13 mW. The 3.07 mW less in the clock-tree buffers comes with a tree of 1,995 buffers and inverters against 2,071 and a mean arrival 0.12 ns earlier at slow; which part of the tree changed was not analysed.
