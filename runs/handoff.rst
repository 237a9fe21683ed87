Hand-off test figures
=====================

These are the test figures of the final database that chip integration and
the test engineers take with the views. All come from the layout of commit
8705fd0 (release 1.6, one layout for the 1.1 and 1.2 GHz grades), built by
``make signoff`` from a clean checkout of 1974a2d (signoff.rst).

Memory BIST on the final netlist
--------------------------------

The sign-off's gate-level simulation runs every testbench run on the
synthesized and on the final netlist (``build/flow/final.v``, with scan and
BIST inserted, every spare unused, and the macros' models), from three random start states and from all ones. Its items for
the BIST runs on the final netlist:

.. code-block:: text

   final/test=bist                                            pass  passes from seed1, seed2, seed3, ones
   final/test=bist_fault,fakeram_fault=1.5,fakeregfile_fault=3 pass  passes from seed1, seed2, seed3, ones
   final/test=bist_packet                                     pass  passes from seed1, seed2, seed3, ones
   final/test=bist_strobe                                     pass  passes from seed1, seed2, seed3, ones

   run.test=bist.seed1.log:
   FIGURE bist_cycles 10245
   BENCH PASS

A ``bist`` run passes only when ``bist_done`` and ``bist_pass`` rise and the
two fail registers (``BIST_FAIL_COEF``, ``BIST_FAIL_VEC``), read by
configuration packet, hold zero in all 36 bits, so every macro reads a pass.
The ``bist_fault`` run plants a stuck bit in coefficient macro 5 of lane 1
and in the vector macro of lane 3, and passes only when ``bist_pass`` stays
low and the two registers hold exactly those two macros' bits (the
testbench notes, runs ``bist`` and ``bist_fault``). The testbench prints no
line for each macro; the 36 results are read as the two registers' words.

Scan chains on the final netlist
--------------------------------

``make scan_flush`` traces the chains listed by the clock tree stage through the final
netlist and shifts a pattern through all 16 at once in the simulator,
comparing every bit at ``scan_out``:

.. code-block:: text

   chain length listed   output checked wrong unknown
       0    919    919 inverted    3017     0       0
       1    919    919 inverted    3017     0       0
     ...
   lengths 919 to 920, 14710 flops on chains, 14710 scan flops in the netlist beside 80 spare flops
   scan_flush: passed, 16 chains, 3936 shift cycles, seed 1

``make scan_flush_broken`` failed as it must on a copy with one scan input
tied high (chain 7, 1,499 wrong bits) and on one with two neighbouring scan
inputs swapped (chain 3, 918 flops shifted for 919 listed).

Memory collars on the final netlist
-----------------------------------

``make check_collar`` checks that each macro input sees exactly one
multiplexer selected by ``bist_mode`` and that nothing sits in series between
a macro's read data and its functional capture register:

.. code-block:: text

   macro                                        inputs passed 1 cell 2 cells  read passed depth  taps
   lane[0].u_lane.coef[0].u_coef_ram.u_macro        74     74     10      64    64     64     2    64
   ...
   36 macros: 2936 of 2936 input pins and 2304 of 2304 read-data bits pass
   check_collar: passed

``make check_collar_bad`` failed as it must on a copy with one collar
multiplexer removed and on one with a gate put in series on a read bit.

Scan capture on the final netlist
--------------------------------

``make capture_sim`` loads 64 patterns through all 16 chains, captures each
with one edge at ``scan_en`` = 0 and compares every unloaded bit with the
synthesized netlist before scan insertion, put in the same state and
clocked once (the test description, section Capture):

.. code-block:: text

   patterns                   64 (zeros 1, ones 1, reset 4, random 58, of which 33 picked for the clock gates)
   unloaded bits              941440
     compared                 933328, of which 10576 behind macro read data
     masked, coefficient RAM read data unknown        4781
     masked, vector register file read data unknown   3331
     mismatched               0, unknown where known 0
   flops seen 0 and 1         14610 of 14710
   clock gates                68 of 68 seen enabled and disabled
   capture_sim: passed, 64 patterns, 933328 bits compared, seed 1

``make capture_sim_bad`` failed as it must with one expected bit flipped (1
mismatched bit) and on a copy with one flop's data input tied low (33
mismatched bits at that flop). The test controls' trees, measured by ``make
check_test_controls`` on the same layout:

.. code-block:: text

   control    corner loads                                    latest earliest   settle     hold
   scan_en    slow   14710 scan flop SE, 68 clock gate SE     1893.0    142.3   1753.8   -155.1
   scan_mode  slow   2 reset bypass                             91.3     71.9    511.6   -110.1
   scan_en    fast   14710 scan flop SE, 68 clock gate SE      908.8     73.3    838.8   -103.7
   scan_mode  fast   2 reset bypass                             50.6     40.8    265.4    -77.6
   times in ps, settle against the 10000 ps period, allowance 2.5 ns, hold-off 0.5 ns

Not shown here
--------------

Stuck-at fault coverage is not measured, since no fault simulator is
installed. The capture simulation has no delays, so capture timing rests on
the sign-off's ``capture`` mode. The BIST IR drop estimate (``make
check_ir_bist``) gives 1.68% on this layout (signoff.rst). The 80 spare flops
are on no chain and their clocks are tied, so neither the scan simulations
nor the BIST runs exercise them.
