Slow atoms on release 1.2.1
===========================

Release 1.2 lets one remote atom in 64 answered after 800 cycles raise the sustained
remote-miss interval from 7.66 to 23.08 cycles, because a parked record's one-bit entry
generation aliases once its entry has been allocated an even number of times (run record
*Slow atoms on the 1 GHz grade*). Release 1.2.1 keeps, for every tracker entry, the queue
position of the record that allocated it, and a pending entry holds the head only while
the head's own record allocated it. Its goals bound the slow-atom cost, the slow-atom
interval over the interval of the same run without slow atoms, at 1.05 at the 400- and
444-cycle round trips.

The runs below compare release 1.2's RTL with the fix over seeds, slow-atom rates and
delays, outside sign-off. No run has a bar on the cost, so release 1.2's runs pass too.

Runs
----

``make slow-atoms-r1p2-eco`` ran at commit bc5f04d, on four threads, with the RTL from
``make r1p2-eco-rtl``. It builds release 1.2.1's bench of record twice, on the RTL of
``design_r1p2.json`` and on that of ``design_r1p2_eco.json``, and runs 38 cases on each at
1.000 ns:

- the locked ``sustained`` test at 400 cycles, one atom in 64 answered after 800 cycles,
  seeds 1 to 10 (``+test=sustained:N``), whose figures at seed 1 are the goal's
- ``slow_atoms`` at 444 cycles, one in 64 after 889 cycles, seeds 1 to 10, the procedure of
  ``sustained_444`` without its bars (at seed 1 it prints the same figures as that test)
- ``slow_atoms`` at both round trips with one atom in 16, 64 or 256 answered after 400,
  800 or 1,600 cycles, seed 1

Every case loads 512 dihedrals with one local and three fresh remote members and runs
them twice, without and with slow atoms, so 1,024 terms are dispatched per case. The
scoreboard compares every dispatched word with the reference model, every remote atom
must be requested exactly once per step, parked terms must leave in table order, and the
counters must match at the end of each step. A step that dispatches nothing for 20,000
cycles stops the run. The script fails unless every run passes with every term of both
steps dispatched. ``make slow-atoms-r1p2-eco-fail`` shows it failing on a rate of 1 in 48,
which the tester refuses.

.. code-block:: text

   slow-atoms: round trip 400, release 1.2: slow-atom cost 1.909 to 3.013, mean 2.349 over 10 seeds
   slow-atoms: round trip 400, release 1.2.1: slow-atom cost 1.034 to 1.034, mean 1.034 over 10 seeds
   slow-atoms: round trip 444, release 1.2: slow-atom cost 1.991 to 2.771, mean 2.315 over 10 seeds
   slow-atoms: round trip 444, release 1.2.1: slow-atom cost 1.035 to 1.035, mean 1.035 over 10 seeds
   slow-atoms: PASS: 76 runs, every term of every step dispatched and checked

Results
-------

Each entry gives the cost and, in parentheses, the slow-atom interval in cycles per
miss. The interval without slow atoms was 7.66 cycles at 400 and 8.48 at 444 in every run.

.. list-table:: Slow-atom cost over seeds, one atom in 64 answered after 800 cycles at 400 and 889 at 444
   :header-rows: 1

   * - Seed
     - Release 1.2, 400
     - Release 1.2.1, 400
     - Release 1.2, 444
     - Release 1.2.1, 444
   * - 1
     - 3.013 (23.08)
     - 1.034 (7.92)
     - 2.025 (17.17)
     - 1.035 (8.78)
   * - 2
     - 2.322 (17.79)
     - 1.034 (7.92)
     - 2.717 (23.04)
     - 1.035 (8.78)
   * - 3
     - 2.687 (20.58)
     - 1.034 (7.92)
     - 2.771 (23.50)
     - 1.035 (8.78)
   * - 4
     - 2.258 (17.30)
     - 1.034 (7.92)
     - 1.991 (16.88)
     - 1.035 (8.78)
   * - 5
     - 2.097 (16.06)
     - 1.034 (7.92)
     - 2.112 (17.91)
     - 1.035 (8.78)
   * - 6
     - 2.298 (17.60)
     - 1.034 (7.92)
     - 2.166 (18.37)
     - 1.035 (8.78)
   * - 7
     - 1.909 (14.62)
     - 1.034 (7.92)
     - 1.994 (16.91)
     - 1.035 (8.78)
   * - 8
     - 2.715 (20.80)
     - 1.034 (7.92)
     - 2.226 (18.88)
     - 1.035 (8.78)
   * - 9
     - 2.134 (16.35)
     - 1.034 (7.92)
     - 2.395 (20.31)
     - 1.035 (8.78)
   * - 10
     - 2.052 (15.72)
     - 1.034 (7.92)
     - 2.750 (23.32)
     - 1.035 (8.78)

.. list-table:: Slow-atom interval and cost over rates and delays, seed 1
   :header-rows: 1

   * - Round trip
     - One atom in
     - Delay
     - Release 1.2
     - Release 1.2.1
   * - 400
     - 16
     - 400
     - 7.66 (1.000)
     - 7.66 (1.000)
   * - 400
     - 16
     - 800
     - 27.99 (3.654)
     - 8.31 (1.085)
   * - 400
     - 16
     - 1600
     - 42.81 (5.589)
     - 8.93 (1.166)
   * - 400
     - 64
     - 400
     - 7.66 (1.000)
     - 7.66 (1.000)
   * - 400
     - 64
     - 800
     - 15.47 (2.020)
     - 7.92 (1.034)
   * - 400
     - 64
     - 1600
     - 30.75 (4.014)
     - 8.36 (1.091)
   * - 400
     - 256
     - 400
     - 7.66 (1.000)
     - 7.66 (1.000)
   * - 400
     - 256
     - 800
     - 17.15 (2.239)
     - 7.68 (1.003)
   * - 400
     - 256
     - 1600
     - 12.02 (1.569)
     - 8.16 (1.065)
   * - 444
     - 16
     - 400
     - 8.44 (0.995)
     - 8.44 (0.995)
   * - 444
     - 16
     - 800
     - 9.01 (1.062)
     - 9.01 (1.062)
   * - 444
     - 16
     - 1600
     - 48.77 (5.751)
     - 9.70 (1.144)
   * - 444
     - 64
     - 400
     - 8.47 (0.999)
     - 8.47 (0.999)
   * - 444
     - 64
     - 800
     - 8.69 (1.025)
     - 8.69 (1.025)
   * - 444
     - 64
     - 1600
     - 27.73 (3.270)
     - 8.76 (1.033)
   * - 444
     - 256
     - 400
     - 8.48 (1.000)
     - 8.48 (1.000)
   * - 444
     - 256
     - 800
     - 15.61 (1.841)
     - 8.50 (1.002)
   * - 444
     - 256
     - 1600
     - 18.93 (2.232)
     - 8.53 (1.006)

On the fix both goals hold on every seed, at 1.034 and 1.035, and the seed moves neither
figure. On release 1.2 the cost lies between 1.91 and 3.01, and it depends on the member
order of the terms as much as on the seed. At 400 cycles, one in 64 and 800 cycles,
``slow_atoms`` gives 15.47 cycles per miss on release 1.2 where ``sustained`` gives 23.08,
because its terms list their members in another order (the local atoms of ``sustained``
also advance by two per term where those of ``slow_atoms`` advance by one). On the fix
both give 7.92.

Every run of both releases dispatched all 1,024 terms with no error, so no term was lost
or held for ever at any rate or delay tried. The longest was release 1.2 with one atom in
16 answered after 1,600 cycles at 444, whose slow step took 73,369 cycles against 16,427
on the fix.

An atom answered within the round trip costs nothing on either release. On the fix the
cost stays under 1.07 with one atom in 64 or 256, apart from 1.091 for one in 64 after
1,600 cycles at 400, and reaches 1.085 and 1.166 with one atom in 16 after 800 and 1,600
cycles at 400 (1.062 and 1.144 at 444). A head whose own atom is late still holds the
records behind it, because parked terms leave in table order, so this part of the cost
remains with the fix. After 1,600 cycles the queue fills (65 terms held at once), while
one in 16 after 800 cycles holds at most 49. The runs were not traced further. The goals
bind only one in 64.

Not checked
-----------

The rates and delays were run with seed 1 only, with powers of two as rates, and with
fresh atoms only: slow atoms shared by several terms, reordered responses and
back-pressure were not combined with them. All runs were on the RTL. How often a real
step meets atoms this slow is not known.
