Page writes across a reset, and one register for bist_mode
==========================================================

Release 1.9 mends two faults of release 1.8's RTL against the interface
description (design review rows R34 and R35) and is laid out again in the
same outline. This record gives the failing runs, the mends, the trial
layouts that the new paths needed and the release run.

Failing runs
------------

The locked testbench's run file gained a part of run ``reset`` ("reset right
after a page write") and new edges for run ``bist_strobe``. On release 1.8's
RTL (commit 14c93ec) both fail:

.. code-block:: text

   BENCH FAIL reset cycle 68753 step 8: header of step 8 expected 81000000000000013c95a58000000610 got 81000000000000013c93c6c000000610
   BENCH FAIL reset cycle 68760 step 8: step 8 current of row 0 expected 3ff59f83 got 3ff544d9
   ...
   BENCH FAIL bist_strobe cycle 14868 no new step data, strobe on R - 1: response to a read of register 07 expected 84000000000000000000000100000700 got 84000000000000000000000000000700
   ...
   BENCH FAIL bist_strobe: 17 checks failed

The project's own reset testbench (``make reset_words``, ``tests/reset/``)
writes single rows and starts a reset one to eight edges after each write's
last beat, at 4, 5, 6 and 10 edges. On 14c93ec's RTL it fails with 18 rows,
up to four edges after the last beat at the full beat rate and three at the
slower one, for example:

.. code-block:: text

   BENCH FAIL reset cycle 8369 case 1: row 63 (written, R1 on L + 1, 4 edges) current expected 41615100 got 406e2000
   BENCH FAIL reset cycle 17837 step after cases 2 and 3: row 35 (written, R1 on L + 4, 4 edges, full rate) current expected 40a9d09c got 40a10a44

Mends
-----

Page writes. The reset cleared the parser's queue, the load-bus valid
register in the parser and in every lane, and the lanes' coefficient write
and enable registers. The queue now keeps its page-write headers and words
through a reset and turns every other entry into a blank that leaves
without effect. It goes on emptying through the reset and is cleared on the
edge that frames the first beat taken after it, two edges after the reset
ends, by which time even at the minimum reset length its three entries have
left. The load bus and the write registers have no reset, so their words
land as well. The queue's count holds ``s_axis_tready`` only from that
clear, and its read, step and configuration outputs are masked until then,
so that a four-state start is known after a reset of minimum length. Beats
taken before the third edge with ``rst_n`` low are written; one taken on the
third edge is abandoned.

``bist_mode``. Strobe acceptance and the overrun count, the cold-start flag,
the parser's queue and ``s_axis_tready``, the BIST controller and the
collars took the pin through a tree that settled in 668 ps, and no mode
timed it. One register beside the pin (``bist_mode_taken``) now feeds all of
them, the collars included, so every decision and the memories switch on
the same edge, and a strobe is judged by ``bist_mode`` as sampled on its own
edge. The functional and BIST constraints time the pin with the south
edge's budget, the flow constraints no longer cut it, and the test-control
check holds the pin's path to its register to what that budget leaves of
the 1.2 GHz period (419.83 ps) with no wait after an edge.

With these changes the locked testbench passes 15 of 15 runs (sign-off
``--only lock,design,bench``), with the cycle counts of release 1.8 (6,204,
10,300 and 10,245). ``make reset_words`` passes. The listed miss
``bist_strobe_last`` fails with its three lines one cycle earlier
(``tests/misses.txt``).

The four-state check found nothing wrong, but a copy of the parser without
the credit override (``s_axis_tready`` unknown after reset) made it wait for
ever in its first input beat. It now fails a beat not taken within its step
limit, and that copy fails at once.

Trial layouts
-------------

The collars and the gates that act on the mode now sit on paths timed
within the cycle, from a register at the middle of the south edge, where
they had been cut. Four trial layouts were needed. Slack is the flow's own
figure at 1.2 GHz after routed repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup / hold (ps)
     - What it showed
   * - Release 1.8 (c10620b)
     - none
     - +47.7 / +10.6
     - worst path a lane's select register into the row adder
   * - t1 (81f32cd)
     - register, collars on its held tree
     - +32.4 / +11.3
     - the control gates sat at the end of the six-level collar tree: 466
       endpoints failed before repair at the tree stage (release 1.8: 38),
       repair rebuffered the register's output with an inverter above the
       whole tree (11 inverters counted as stand-ins), and one ``AOI221``
       had two inputs on one net
   * - t2 (e4deba9)
     - control gates on a branch straight from the register
     - +40.6 / +11.4
     - sign-off at 1.2 GHz: setup +44.6 ps on a collar path
       (``bist_mode_taken`` to a coefficient macro's ``wd_in``, behind two
       repair inverters), hold +10.1 ps; repair still rebuffered the
       register's output
   * - t3 (0c8179a)
     - held buffer beside the register; joined inputs split after repair
     - +34.0 / +1.4
     - repair rebuffered the register's own net, now between the register
       and the held buffer and on the scan branch
   * - t4 (6de9210)
     - the register's net held, freed only for the scan order
     - +49.0 / +9.0
     - collar paths +88.6 ps and control gates +79.9 ps in the flow's
       timing, worst path again a lane's row adder (+52.7 ps); test-control
       check, joined-input check, equivalence, capture simulation, scan
       flush and collar check passing

The joined input of t1 to t3 was made by timing-driven global placement:
synthesis had fed ``A1`` and ``B1`` of an ``AOI221xp5`` from two parallel
buffers of one signal, and the placer's buffer removal merged them (``make
joined_inputs_record``). The flow now gives such a pin a buffer of its own
after global placement and after each repair (``flow/joined_inputs.tcl``);
on t4 it split one pin at global placement.

Release run
-----------

The clean checkout of 6de9210 rebuilt t4's layout (the same final DEF) and
``make signoff SIGNOFF_FLAGS="-j 4 --record"`` ended SIGNOFF PASS at both
grades in four modes, 28 passed each (signoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - Setup, 1.1 / 1.2 GHz
     - +97.9 / +59.5 ps
     - +106.7 / +61.1 ps
   * - Hold
     - +10.2 ps
     - +8.1 ps
   * - Power, 1.1 / 1.2 GHz
     - 68.75 / 75.11 mW
     - 68.58 / 74.92 mW
   * - Hold buffers (``make hold_classes``)
     - 797
     - 788 (macro inputs 157, functional D 349, input ports 168, scan hops
       94, ``scan_in`` 20)
   * - Test-control trees
     - 464 cells
     - 480 cells (``bist_mode`` 88 below its register)
   * - Insertion delay, slow corner
     - 232.2 to 315.1 ps
     - 271.4 to 353.8 ps
   * - Synthesized cells, wire
     - 57,455, 667,681 um
     - 57,381, 669,119 um

Every project check passed but one. ``make macro_clocks`` failed both runs
with 304 unknown-edge faults in the cycles after the testbench's first
reset: the monitor armed at the first edge with ``rst_n`` high, and the
unreset write path still carried the unknown words of power-up until the
parser's queue was cleared and the load bus had flushed. The monitor now
arms 12 edges later, once, and both runs pass on the same RTL with both bad
copies failing. The first edges after power-up are therefore not judged.

A rehearsal of CI on 0d6a4e0 failed the unit benches. The parser's
``queue_room`` assertion fired on the edge of the clear after the power-up
reset, in two of the four random runs, which start from a random state: the
count was still the power-up value on that edge, although the clear empties
the queue and the first push lands in it. The assertion now leaves that edge
out. The fault copy ``parser_loading_condition`` of the unit script no
longer applied to the changed line and now names it. Synthesis of the
corrected RTL gives a netlist byte for byte equal to 6de9210's, so the
layout stands.
