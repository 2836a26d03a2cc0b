R03 First whole sign-off of the engine
======================================

Commit a9a40e0, the R02 engine layout, ``signoff run signoff/fit_engine.toml
-j 8`` (4 min 35 s).

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: scan_in[0] on met4 at
            u_line_fit.magnitude[0][0]$_DFFE_PP_/SCD (ratio 4092.28, at most 2773.88)
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 128 ports meet logic with no buffer or pad between
    FAIL  coverage     2 of 3 items passed
            fail branches: 89.017 % (at least 90), 462 of 519 covered
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...'
    PASS  slack        42 of 42 items passed
    PASS  lvs          8 of 8 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL fit_engine (not signed off): 23 passed; failed: coverage,
    antenna, drc, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss
     - +0.407 ns
   * - hold slack, func, ff
     - +0.035 ns
   * - utilization (cells, taps over core)
     - 52.3%
   * - clock skew, latency (ss)
     - 0.154 ns, 2.16 ns
   * - power (workload)
     - 23.3 mW
   * - IR drop
     - 0.007%
   * - mutants caught
     - 93% (control 95%)

Diagnosis and fixes for the next run:

- The flow put no buffer on the ports, so 128 inputs met logic directly.
  The placement stage now runs ``buffer_ports`` on inputs and outputs.
- The antenna was repaired on the global route only; the detailed route
  laid scan_in[0]'s long run on met4. The route stage now checks the routed
  wires and repairs them with a second route of the touched nets.
- All four npc.2 markers sit where an o21ai_0 abuts an and2_0. o21ai_0 is
  now a cell that neither synthesis nor repair may use.
- Branch coverage misses case items of the fit's constant tables; the
  engine bench gets windows that reach them, and exclusions only where no
  input can (best counts above 24, single-hit layer states).
- ``record`` fails until runs/signoff.csv is written by a run with
  ``--record``.
