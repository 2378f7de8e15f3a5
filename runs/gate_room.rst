Room for useful skew at the clock gates
=======================================

What was run
------------

``scripts/gate_room.tcl`` read the final database of the release run
(run record "Release run") with the flow's extracted parasitics
(``build/flow/6_final.spef``) and the ``func`` constraints, once with
the slow corner's Liberty and once, in a session of its own, with the
fast corner's, the SRAMs' typical views in both. It lists the setup
endpoints that fail at SS and, for each of the block's 91 clock gates,
the clock arrival at the gate, the mean arrival at the registers behind
it, the setup slack of its enable, and the worst setup and hold slack of
the paths out of those registers and into them. Its worst setup slack
at SS, -29.5 ps, equals sign-off's.

The script is a report, not a check, and judges nothing. No clock was
changed and no run was made with a delayed gate: the figures below say
how far a delay could go, read from the slacks, not what a rebuilt tree
would give.

The failing endpoints
---------------------

At SS, 40 endpoints fail, all in the search path:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - enables of the scheduler's clock gates (``u_stage_2_gate``, ``u_a_gate``, ``u_stage_3_gate``, ``u_b_gate``, ``u_slot_generator.u_previous_gate``)
     - 5
     - -29.5
   * - the loop's ``landing`` registers
     - 26
     - -15.5
   * - the loop's ``entry_valid`` registers
     - 4
     - -9.7
   * - address pins of banks 5 and 6
     - 4
     - -9.3
   * - the loop's ``stored_valid`` register
     - 1
     - -7.2

The five gates with failing enables
-----------------------------------

Delaying a gate's clock by d gives its enable d more, and takes d from
every path that starts at the registers behind it; at the fast corner
it takes about two thirds of d (the ratio of the gates' clock arrivals
at FF and at SS, 0.65 to 0.69 here) from the hold slack of every path
into them. Slacks in ps, arrivals at SS:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - clock at the gate
     - mean clock at its registers
     - enable setup, SS
     - setup out of its registers, SS
     - hold into its registers, FF
   * - ``u_slot_generator.u_stage_2_gate``
     - 124
     - 214.3
     - 318.7
     - -29.5
     - +197.6
     - +7.2
   * - ``u_a_gate``
     - 175
     - 186.9
     - 314.4
     - -28.9
     - +4.8
     - +9.6
   * - ``u_slot_generator.u_stage_3_gate``
     - 132
     - 184.6
     - 297.3
     - -16.7
     - +180.6
     - +9.7
   * - ``u_b_gate``
     - 181
     - 183.5
     - 304.9
     - -15.9
     - +19.4
     - +10.1
   * - ``u_slot_generator.u_previous_gate``
     - 66
     - 220.8
     - 308.6
     - -13.2
     - +293.2
     - +10.1

Reading
-------

- Each gate is clocked 88 to 128 ps ahead of its registers, since the
  tree balances the registers behind it with the rest, while the
  enables are launched from the loop's registers at about 310 ps, 90 to
  125 ps after the gates' clocks.
- ``u_a_gate`` has no room: the paths out of its 175 registers have
  +4.8 ps, so a delay large enough for its enable (29 ps) moves the
  miss onto them. ``u_b_gate`` needs 16 ps of its 19.4.
- A delay equal to the enable's miss takes about 20 ps of hold at FF
  from ``u_stage_2_gate``'s registers (which have +7.2), about 11 from
  ``u_stage_3_gate``'s and ``u_b_gate``'s (+9.7 and +10.1), and about
  9 from ``u_previous_gate``'s (+10.1). All but the last would need
  hold buffers on the inputs of 124 to 181 registers, which also
  lengthen their setup paths. At SS the same paths have +30.9 to
  +38.3 ps of hold; hold at TT was not read.
- The other 35 failing endpoints, the loop's own registers and the
  banks' addresses, are behind no clock gate (the worst setup into
  any gate's registers is positive), so no gate's delay helps them.

Useful skew at the gates can therefore clear at most four of the 40
misses, three of them at the cost of hold repair, and none of the 35
register and address paths; setup at SS stays open, with this reading
as part of its cause.

Reproduce::

    GATE_CORNER=SS GATE_DB=build/flow/6_final.odb GATE_SPEF=build/flow/6_final.spef \
      GATE_OUT=build/checks/gate_room_SS.txt openroad -no_init -exit scripts/gate_room.tcl
