Early sign-off of the constraints on the placed stand-in
========================================================

``signoff run signoff/obmc.toml --early build/obmc/placed.odb`` was run on the
placed stand-in, in both modes. The first run failed the load rule of mode
``shift``, in which every port takes the 10 fF load, streams included::

    FAIL  sdc          22 of 23 items passed, 27 s
            fail load/shift: cmd_ready, mi_ready, out_data[0] and 81 more: 5 fF (above 0 and at least 10)

Each mode now names its loads beside its budgets. The crossings were then
pointed at the register slave's real instance names, with the capture registers
found from their clock gates, and the run passed::

    PASS  exceptions   3 of 3 items passed, 27 s
    PASS  constrained  19 of 19 items passed, 27 s
    PASS  sdc          23 of 23 items passed, 28 s
    figures: timed_endpoints=12275 exceptions=23 excepted_endpoints=1270 max_delays_ns=0.889
    SIGNOFF PARTIAL obmc (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - sdc
     - 22 of 23
     - 23 of 23
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3

``rst_n`` carries the port budget of 445 ps and a bound of 889 ps to the reset
synchronizer, with no hold check. Mode ``shift`` holds it high, because its
1.5 ns budget would not fit inside the bound. The crossings, the whole run and
the slack were not judged on the real RTL, which did not elaborate yet.
