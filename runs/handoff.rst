Hand-off test figures
=====================

These are the test figures of the final database that chip integration and
the test engineers take with the views. All come from the layout of commit
6de9210 (release 1.9, one layout for the 1.1 and 1.2 GHz grades), built by
``make signoff`` from a clean checkout of 6de9210 (signoff.rst).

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
       0    963    963 inverted    3149     0       0
       1    964    964     true    3148     0       0
       2    963    963 inverted    3149     0       0
     ...
   lengths 963 to 964, 15418 flops on chains, 15418 scan flops in the netlist beside 80 spare flops
   scan_flush: passed, 16 chains, 4112 shift cycles, seed 1

``make scan_flush_broken`` failed as it must on a copy with one scan input
tied high (chain 7, 1,563 wrong bits) and on one with two neighbouring scan
inputs swapped (chain 3, 963 flops shifted for 964 listed).

Memory collars on the final netlist
-----------------------------------

``make check_collar`` checks that each macro input sees exactly one
multiplexer selected by ``bist_mode``'s register beside its pin
(``bist_mode_taken``, whose D is the pin through buffers) and that nothing
sits in series between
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
   unloaded bits              986752
     compared                 977901, of which 42605 behind macro read data
     masked, coefficient RAM read data unknown        4835
     masked, vector register file read data unknown   4016
     mismatched               0, unknown where known 0
   flops seen 0 and 1         15329 of 15418
   clock gates                118 of 118 seen enabled and disabled
   capture_sim: passed, 64 patterns, 977901 bits compared, seed 1

``make capture_sim_bad`` failed as it must with one expected bit flipped (1
mismatched bit) and on a copy with one flop's data input tied low (43
mismatched bits at that flop). The test controls' planned trees, measured by
``make check_test_controls`` on the same layout (389, 3 and 88 cells, 6, 3
and 5 levels, none but ``bist_mode``'s nine complements an inverter).
``bist_mode``'s row is its pin's path into its register, from the mean clock
arrival, against the 419.83 ps that its budget leaves; its latest and
earliest columns are the collar and control gates below the register:

.. code-block:: text

   control    corner loads                                    latest earliest   settle     hold
   scan_en    slow   15418 scan flop SE, 118 clock gate SE     440.7    306.3    407.0    -49.8
   scan_mode  slow   2 reset bypass                            137.6    115.0    462.0   -118.5
   bist_mode  slow   1192 gates                                758.0    489.0    250.9     71.8
   scan_en    fast   15418 scan flop SE, 118 clock gate SE     280.8    178.1    251.1    -37.2
   scan_mode  fast   2 reset bypass                             79.8     67.2    244.1    -86.9
   bist_mode  fast   1192 gates                                454.2    285.7    134.9     23.4
   times in ps, settle against the 10000 ps period, allowance 2.5 ns, hold-off 0.5 ns; bist_mode from the mean clock arrival, allowance 0.41983 ns, hold-off 0

Not shown here
--------------

Stuck-at fault coverage is not measured, since no fault simulator is
installed. The capture simulation has no delays, so capture timing rests on
the sign-off's ``capture`` mode. The BIST IR drop estimate (``make
check_ir_bist``) gives 1.89% at 1.1 GHz and 2.06% at 1.2 GHz on this layout
(signoff.rst). The 80 spare flops
are on no chain and their clocks are tied, so neither the scan simulations
nor the BIST runs exercise them.
