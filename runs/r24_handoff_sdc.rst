.. ============================================================================
.. r24_handoff_sdc.rst     Stand-alone hand-off constraints of release 1.2
.. ============================================================================

=====================================================
R24: stand-alone hand-off constraints of release 1.2
=====================================================

1 Cause
=======

Up to R22 the hand-off folder held ``sdc/func.sdc`` and ``sdc/shift.sdc``,
plain copies of ``constraints/``. Those files source the sign-off command's
``/opt/signoff/sdc.tcl`` and set every port delay with ``[at_mean_arrival
CLOCK]``, which returns ``-clock CLOCK -reference_pin PIN`` for the register
clock pin nearest the mean clock arrival of the routed layout. A chip
integrator's tools have neither the helper nor the block's database, so
the copies could not be read outside the sign-off environment.

The timer places a delay with a reference pin at the clock arrival at that
pin: the early (min) path for a -min delay and the late (max) path for a
-max delay, with the 5% derate. An output delay takes its required time
from the same arrival, and no reconvergence credit arises, because the
launch and the reference path are of the same kind (the output hold report
of func at ff shows ``clock reconvergence pessimism 0.0000``). The pin and
its latency differ by corner, as sign-off's own choice shows below.

.. table:: Reference pins of sign-off's timing of R21 (func)

   ============  ==============================================  ==========================================
   Corner        clk_core                                        clk_smp
   ============  ==============================================  ==========================================
   ss_100C_1v60  ``lane[2].u_lane/mult_i_cosine.sum_row[29]``    ``u_frontend.smp_stamp[2]``
   tt_025C_1v80  ``u_buffer.u_sb0.rdata1[31]``                   ``u_frontend.component[2].estimate[5]``
   ff_n40C_1v95  ``u_writer.bank_applied[0][88]``                ``u_frontend.adc_data_port[76]``
   ============  ==============================================  ==========================================

2 Fix
=====

``constraints/`` is unchanged, because the released sign-off reads it. The
hand-off now holds one file per mode and corner,
``sdc/hawkweed_csu_MODE_CORNER.sdc``, written by
``scripts/views/standalone_sdc.tcl`` in one OpenROAD session per mode and
corner. The session loads the final database, the kit's Liberty of the
corner, the typical SRAM views and sign-off's SPEF of the corner
(``scripts/signoff/session.tcl``), sources the mode's constraints, writes
them with ``write_sdc`` and rewrites each of the 610 (func) or 626 (shift)
port delays with a reference pin as a plain number: budget plus latency for
inputs, budget less latency for outputs. ``scripts/views/readback_sdc.py
--lint`` then rejects any file that names ``/opt``, holds a Tcl variable,
a command outside a list of SDC commands or a reference pin, or lacks a
command that the mode's constraints use. The latencies agree with the
means that sign-off reports for the same pins, for example 2.867045 and
3.171245 ns on clk_smp at ss against sign-off's mean of 3.019145 ns.

The read-back (``scripts/views/readback_sdc.py``, from ``make views`` through
``scripts/views/readback.py``, or ``make view-sdc``) times each file alone in
an ``sta`` session on ``verilog/hawkweed_csu.v`` and the corner's SPEF, with
the kit's Liberty of that corner and the typical SRAM views. The SPEF is
read with its own divider (``|``) and the default path divider. The
``sta::set_path_divider |`` of the database sessions must not be copied
here, because on the Verilog netlist it leaves 84,179 SPEF nets unfound.

3 Run
=====

Commit ``8195834`` with these changes, on R22's build of release 1.2
(``qualify/6_final.odb``, sha256 ``1c7fe8adfc757c7c``), sign-off's SPEF
copies in ``build/handoff/spef`` and its sign-off
folder ``build/signoff/hawkweed_csu_qualify``. The calls were:

- ``make -j4 HANDOFF_WORK=build/h_sdc -o`` (the three SPEF files) on the six
  SDC targets: 137 s at four sessions of one thread.
- ``python3 scripts/views/readback_sdc.py --work build/h_sdc --jobs 4``:
  65 s for the six sessions (one alone took 26 s, most of it reading the
  SPEF).
- the same with ``--selftest``: 38 s.
- ``scripts/views/readback.py`` once with the same work folder, which ran
  the SDC read-back as its ``sdc`` job among the other read-backs (105 s in
  all, every line PASS), on files that differed from the final ones only
  in their header comments. Its release draft was not kept, because the
  other views were not made again.

The read-back is given below (ns). Each row compares the worst slack of
the stand-alone file with ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of sign-off's ``report.json``. The port rows
compare the slack through each data port with the same port's slack under
``constraints/`` in the generating session.

::

         Mode   Corner        Check   Hand-off   Sign-off  Difference
   PASS  func   ss_100C_1v60  setup   0.030730   0.030730   +0.000000
   PASS  func   ss_100C_1v60  hold    0.401807   0.401807   +0.000000
   PASS  func   ss_100C_1v60  ports 311 ports, largest difference 0.000002 (host_rdata[0] setup)
   PASS  func   tt_025C_1v80  setup   2.597060   2.597060   +0.000000
   PASS  func   tt_025C_1v80  hold    0.164396   0.164396   +0.000000
   PASS  func   tt_025C_1v80  ports 311 ports, largest difference 0.000002 (corr_data[12] setup)
   PASS  func   ff_n40C_1v95  setup   3.623066   3.623065   +0.000001
   PASS  func   ff_n40C_1v95  hold    0.052377   0.052377   +0.000000
   PASS  func   ff_n40C_1v95  ports 311 ports, largest difference 0.000001 (corr_data[11] hold)
   PASS  shift  ss_100C_1v60  setup  16.020078  16.020078   +0.000000
   PASS  shift  ss_100C_1v60  hold    0.431451   0.431451   +0.000000
   PASS  shift  ss_100C_1v60  ports 313 ports, largest difference 0.000001 (corr_data[14] hold)
   PASS  shift  tt_025C_1v80  setup  17.469134  17.469134   +0.000000
   PASS  shift  tt_025C_1v80  hold    0.181035   0.181034   +0.000001
   PASS  shift  tt_025C_1v80  ports 313 ports, largest difference 0.000002 (scan_in[4] setup)
   PASS  shift  ff_n40C_1v95  setup  18.066914  18.066913   +0.000001
   PASS  shift  ff_n40C_1v95  hold    0.077473   0.077473   +0.000000
   PASS  shift  ff_n40C_1v95  ports 313 ports, largest difference 0.000001 (corr_data[17] hold)
   readback_sdc: 6 sessions in 65 s at 4 jobs, unannotated drivers [672], logs in build/h_sdc/readback_sdc
   readback_sdc: PASS

The 672 drivers without parasitics are the same count that the database
sessions report with sign-off's SPEF.

4 Checks seen to fail
=====================

``make view-sdc-selftest`` (``readback_sdc.py --selftest``) runs the
comparison on the bad inputs below and passes only when each of them fails.
The input with the least hold slack in func at ss is ``host_wdata[9]``
(0.401807 ns), so its -min input delay is lowered from 2.799424 to 2.699424
ns in a copy under the work folder.

.. table:: Bad inputs of the read-back

   ==================================================  =========================================================
   Input                                               Result
   ==================================================  =========================================================
   unchanged func ss file, its own figures             PASS (control)
   unchanged func ss file, the figures of tt           FAIL setup -2.566330, hold +0.237411
   -min input delay of ``host_wdata[9]`` less 0.1 ns   FAIL hold 0.301807 against 0.401807, port
                                                       ``host_wdata[9]`` hold off by 0.100000
   a line naming the unknown port ``host_spare``       FAIL ``Warning 366 ... port 'host_spare' not found``
   file missing                                        FAIL missing
   ``sdc/func.sdc`` and ``sdc/shift.sdc`` left in the  FAIL not a stand-alone file of this hand-off (first
   hand-off folder                                     read-back run, before the copies were removed)
   lint of ``constraints/func.sdc``                    FAIL names /opt, ``source``, ``set``, Tcl substitution
   ==================================================  =========================================================

A session that cannot read its SPEF stops with ``Error: 1670 ... syntax
error`` and exit code 1, which the read-back counts as a failure.

5 Not read or not checked
=========================

- Only OpenSTA read the files. No tool of the chip's own flow read them,
  and the library names in ``get_lib_cells`` are those of the kit's files
  and the typical SRAM views.
- The comparison covers the worst setup and hold of each mode and corner
  and the slack through each data port. It does not compare every
  register-to-register path, which no port delay reaches.
- The delays hold this layout's latencies and are valid only for this
  netlist at their own corner.
- Without recovery, removal and clock-gating checks the worst figures of
  func at ss and ff were the same (two extra sessions); the other four
  were not tried that way.
- ``write_sdc`` leaves out a derate of exactly 1 on an instance, cell or
  net. The constraints have none, and a future one would need a check of
  its own.
