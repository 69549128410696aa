Gate simulation of the final netlist
====================================

Every run of the testbench failed on the final netlist, from every start, with term k
dispatched carrying the word of table entry k+1. The synthesized netlist passed the same
runs. The final netlist is not at fault: the simulator evaluates one gate of it too late,
and the testbench drives the term-load port in a way that exposes this.

Cause
-----

Both netlists were rebuilt in ``build/gs_debug`` with a dump of all 15,201 registers at
every falling edge of ``clk``, and ``+test=resident`` was run from the all-ones start. The
two dumps agree in every register, in both clock domains, up to cycle 950. The first
register to differ is ``core.term_table.load_valid_q``, which takes ``tload_valid`` one
cycle later in the final netlist, and ``pointer_q`` follows it. ``load_data_q`` is loaded
straight from the port and stays on time, so each entry is written with the next load's
data. Everything later (the shifted words, the earlier first dispatch at cycle 1216
instead of 1220) follows from the wrong table contents. The step-start line is printed
at cycle 1299 in both netlists, after the first dispatches, because the testbench prints
it only once ``STATUS`` has been read back.

The register's D input is the gate ``tload_valid & ~reset``. A monitor on that gate in
the final netlist shows the port rising at the falling edge while the gate output stays
low until the next rising edge, after the register has sampled it:

.. code-block:: text

   FINE 1057.512 clk=0 tv=1 tr=1 d=0 q=0 rstcopy=1 se=0
   FINE 1058.068 clk=1 tv=1 tr=1 d=0 q=0 rstcopy=1 se=0
   FINE 1058.068 clk=1 tv=1 tr=1 d=1 q=0 rstcopy=1 se=0
   FINE 1059.180 clk=1 tv=1 tr=1 d=1 q=1 rstcopy=1 se=0

The simulator evaluates the logic that computes gated clocks in a pass of its own at each
edge, before the other registers. In the final netlist every scan input reads its
neighbour's output, so the scan chains place nearly every register in the fan-in of the
117 clock-gate enables, and nearly all logic moves into that pass (21,619 scheduled
blocks, against 355 for the synthesized netlist). Tying ``scan_en`` to a constant does
not change this, because the scan multiplexers still read the neighbour. In that pass a
value written from a method of a testbench class does not wake the logic that reads it,
so the gate is only evaluated at the next rising edge, after the register has sampled
it. The synthesized netlist folds the same gate into its register's input expression and
reads the port directly. In the final netlist the scan multiplexer reads the gate twice,
so it is kept as a net of its own and goes stale.

An 80-line case (``build/gs_debug/repro/repro3.sv``) shows the same behaviour without the
unit. The case fails when the pin is written from a static task of a class, also through
a nonblocking assignment or a module task that the class calls. It passes when the same
write is made from a module-scope process.

Fix
---

The design and the layout flow need no change. The testbench should drive every unit
input that its class methods set (``tload_valid``, ``tload_data``, ``rst_n``,
``ring_rst_n``) from a module-scope process. The class keeps writing the bench variables,
and an ``always @(negedge clk)`` block copies them to the pins a quarter period later.
The copy must be made by a process with a delay. A plain ``always @(tload_valid)`` copy
is reduced to a wire by the simulator and does not help. The record of the gate
simulation should also note the simulator behaviour, because the design cannot avoid it.

.. list-table:: Final netlist, starts from all ones and from seed 1
   :header-rows: 1

   * - Testbench
     - Runs passed
   * - Pins driven from class methods (repository)
     - 0 of 24
   * - ``tload_valid`` and ``tload_data`` copied to the pins by a module-scope process
     - 24 of 24

Both testbenches were taken from the committed tree. The copy on the pins was tried only
in the scratch copy under ``build/gs_debug/tb_fix``, and the repository testbench is
unchanged. It was not run on the synthesized netlist, from seeds 2 and 3, or under the
sign-off command.

Outcome
-------

The testbench now writes every unit input from module scope. The class methods set a
bench variable for ``rst_n``, ``ring_rst_n`` or the term-load port and trigger that pin's
event, and an always block copies the variable to the pin in the same time step. The pins
change at the same instants as before, rather than a quarter period later as in the
scratch copy. Every run on the RTL, and on the synthesized netlist from every start,
prints the same lines as before, cycle for cycle.

Both testbenches were run under the sign-off command on the same netlists: the
synthesized netlist and the final netlist built from the current
``build/flow/final/bti.def`` (SHA-256 beginning 15702e68), which is a later layout than
the one traced above and did not change during the runs::

    signoff run signoff/bti.toml --only gatesim --out build/bench2_gatesim -j 4

The previous revision of the testbench (4c73ddd) was run with the same command from a
copy of that revision, into ``build/bench2/head_gatesim``.

.. list-table:: Runs passed, twelve runs from seeds 1 to 3 and from all ones
   :header-rows: 1

   * - Testbench
     - Synthesized netlist
     - Final netlist
   * - Pins written from class methods (4c73ddd)
     - 48 of 48
     - 0 of 48
   * - Pins written by module-scope processes
     - 48 of 48
     - 48 of 48

Before the change, the ``resident`` run from all ones failed as in the trace, with the
first wrong word at cycle 1216:

.. code-block:: text

   ERROR: term 7 dispatch word differs (got/want): x0=697205c3/d336588d ... (cycle 1216, 1353000)

With the change, the runs on the final netlist from the all-ones start print the same
lines as on the RTL. The bench on the RTL and the mutant check were run again with the
change and give the same results as before: twelve of twelve runs pass, and 27 of 30
mutants are caught, 20 of 20 in control logic, with the same three survivors. The design and the layout flow were not changed.
