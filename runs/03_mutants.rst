Mutants: three survivors
========================

``signoff run --only mutants`` on commit c3b3ecb passed both bars: 30 of 30
mutants over all modules were caught (26 needed) and 17 of 20 in control logic
(14 needed). Three control mutants survived::

    survivor 91 (control): rtl/sgm_register_port.sv:166: u_register_port.u_commit_acknowledge_sync.data_out
      stuck at 0 in '!commit_acknowledge_seen', in the logic of u_register_port.commit_data
    survivor 94 (control): rtl/sgm_register_port.sv:216: '~commit_acknowledge' stuck at 1
      in 'commit_request_core & ~commit_acknowledge', in the logic of u_register_port.commit
    survivor 102 (control): rtl/sgm_scheduler.sv:401: u_scheduler.minima_due_valid is never reset

The same three survived on commit 90a9b11 (pair staging and the second
review's tests), under new numbers and lines: 30 of 30 and 17 of 20 again,
with coverage at 100% of lines and 98.9% of branches::

    survivor 90 (control): rtl/sgm_register_port.sv:168: u_register_port.u_commit_acknowledge_sync.data_out
      stuck at 0 in '!commit_acknowledge_seen', in the logic of u_register_port.commit_data
    survivor 94 (control): rtl/sgm_register_port.sv:223: '~commit_acknowledge' stuck at 1
      in 'commit_request_core & ~commit_acknowledge', in the logic of u_register_port.commit
    survivor 104 (control): rtl/sgm_scheduler.sv:442: u_scheduler.minima_due_valid is never reset

A port-level test was sought for each and none was found. The arguments, in
the first run's numbering:

- 94 makes the core reload the waiting set in every cycle while the request is
  high. The held data cannot change in that time, so the reloads write the
  values that are already there, and no output differs.
- 102 leaves stale minima write tags after a core reset. The queue does not
  shift during the reset, and after it the read counters restart in band 0,
  at least 59 advances before the first minima read. Each advance shifts the
  eight-entry queue, so every stale tag is gone before a read can meet it.
- 91 loads the held commit data a few ``reg_clk`` cycles early while the
  acknowledge of the previous commit is still seen. The registers cannot change
  in that state. A trial showed a difference only with ``clk`` slower than
  about 30 ns after a register port reset in mid-commit, where the interface
  leaves the outcome free, and at 50 ns the unmutated RTL showed the same
  outcome.

Survivor 91 (90 in the second run) is the load condition that review row R16
relies on: the committed set loads only while both sides of the crossing are
idle. Without it a slow ``clk`` could copy a set that is still being loaded,
and RTL simulation, which changes all bits at once, cannot show the torn
value. No bench run covers this; it is a known weakness of the bench.

The survivors stay listed here as equivalent at the ports. No test was
weakened and the RTL was not changed for them.
