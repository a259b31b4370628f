Mutation check
==============

``signoff run signoff/carnac_rtr.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and needs 85% and 70% caught. Each
survivor needs a better test; the design is never changed to remove one.

Bench of e660b50
----------------

On the RTL of ``bae9c50`` with the bench of ``e660b50`` (432 s)::

  FAIL  mutants      1 of 2 items passed, 432 s
        fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)

Control logic passed. The survivors over all modules:

- ``vc_alloc.sv:62``, the queued-head rule's tail-at-front term stuck at 1,
  and ``vc_alloc.sv:59``, one of its credit terms inverted;
- ``vc_queue.sv:67`` and ``vc_queue.sv:130``, the head queue of the local
  input's VC 0 (slot increment, queue write);
- ``ecc_decode72.sv:52``, one syndrome bit in word 5's correction at
  ``u_port_n``;
- ``port_counters.sv:34``, clearing counter 1 at ``u_port_e``;
- ``reset_sync.sv:33``, ``rst_n`` inverted in the ``test_mode`` bypass, which
  the bench never drives;
- ``clock_gate.sv:9``, the decode register gate's test enable inverted at
  ``u_port_e``;
- two more in the run's ``mutants.csv``.
