Runs
====

1. Table of runs
----------------

Every run of the flow that decided something is listed below, newest last.
Setup figures are at the slow corner (1.08 V, 125 C), hold figures at the
slow and the fast corner, all with 5% OCV, 0.26 ns of setup uncertainty and
ideal clocks until a tree is built. Cells are logic cells of
``scripts/cell_count.tcl`` (buffers removed). Area is the design area that
OpenROAD reports after the stage, with its utilization of the core. Overflow
is the global router's total, and DRC the detailed router's count of
violations.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - Kogge-Stone adders, electrical repair
     - place
     - 101,395
     - -10.316
     - -80,979.6
     - -0.144
     - not run
     - not run
     - 2,592,939 (57%)
     - 1b024f3
   * - Same database, ``test_mode`` held at 0
     - place
     - 101,395
     - -7.408
     - -4,555.8
     - -0.144, -0.075
     - not run
     - not run
     - 2,592,939 (57%)
     - uncommitted
   * - Booth, Yosys carry map
     - synth
     - 89,164
     -
     -
     -
     -
     -
     - 1,231,317 (cells)
     - uncommitted
   * - Booth, Yosys carry map, setup repair
     - place
     - 89,164
     - -3.768
     - -2,523.8
     - -0.183, -0.078
     - not run
     - not run
     - 2,509,875 (56%)
     - uncommitted
   * - Kogge-Stone adders, setup repair
     - place
     - 101,395
     - -0.958
     - -21.6
     - -0.133, -0.072
     - not run
     - not run
     - 2,604,538 (57%)
     - uncommitted
   * - Booth with Kogge-Stone adders
     - synth
     - 100,457
     -
     -
     -
     -
     -
     - 1,303,472 (cells)
     - uncommitted
   * - Booth with Han-Carlson adders
     - synth
     - 90,909
     -
     -
     -
     -
     -
     - 1,242,820 (cells)
     - uncommitted
   * - Booth with Han-Carlson adders, ``make ci-flow``
     - place
     - 90,909
     - -2.210
     - -398.4
     - -0.254, -0.080
     - not run
     - not run
     - 2,543,376 (57%)
     - uncommitted
   * - Same, timing-driven placement, legalized before repair
     - place
     - 90,909
     - -0.948
     - -373.5
     - -0.223, -0.100
     - not run
     - not run
     - not reported
     - uncommitted

   * - Booth with Han-Carlson adders, RTL of 5077f16
     - synth
     - 77,873
     -
     -
     -
     -
     -
     - 1,076,739 (cells)
     - 5077f16
   * - Timing-driven placement, repair on legal cells, first round
     - place
     - 77,873
     - -1.817
     - -438.1
     - not run
     - not run
     - not run
     - not reported
     - 5077f16, scripts uncommitted
   * - Same, rebuffer chains removed, first round
     - place
     - 77,873
     - -0.988
     - -396.0
     - not run
     - not run
     - not run
     - not reported
     - 5077f16, scripts uncommitted
   * - Booth with Han-Carlson adders, RTL of fead2bf
     - synth
     - 79,173
     -
     -
     -
     -
     -
     - 1,117,914 (cells)
     - fead2bf
   * - ``make place``, two rounds with chain removal
     - place
     - 79,173
     - -0.101
     - -0.171
     - -0.182, -0.091
     - not run
     - not run
     - 2,386,736 (58%)
     - RTL fead2bf, scripts a770223
   * - ``make scan``, nine chains and setup repair
     - scan
     - 79,173
     - -0.256
     - -5.9
     - -0.159, -0.080
     - not run
     - not run
     - 2,399,604 (58%)
     - RTL fead2bf, scripts a770223
   * - ``make cts``, tree builder alone, SRAM clock chains
     - cts
     - 79,173
     - -0.276
     - -0.529
     - -0.055, 0.062
     - not run
     - not run
     - 2,539,552 (61%)
     - RTL fead2bf, scripts a770223
   * - ``make grt``, 20 extra iterations, before antenna repair (stopped)
     - grt
     - 79,173
     - -8.838
     - -501.6
     - -0.209, -0.124
     - 16,068
     - not run
     - not reported
     - RTL fead2bf, scripts a770223
   * - Column gap of 150 um, ``make place``
     - place
     - 79,173
     - -0.091
     - -0.130
     - -0.126, -0.071
     - not run
     - not run
     - 2,389,151 (58%)
     - RTL fead2bf, scripts 533ef00
   * - Same, ``make scan``
     - scan
     - 79,173
     - -0.214
     - -6.646
     - -0.096, -0.059
     - not run
     - not run
     - 2,401,915 (58%)
     - RTL fead2bf, scripts 533ef00
   * - Clock repeaters 500 um apart, clock fanout not split
     - cts
     - 79,173
     - -0.176
     - -1.540
     - 0.145, 0.090
     - not run
     - not run
     - 2,528,379 (61%)
     - RTL fead2bf, scripts uncommitted
   * - Same, ``make grt`` before repair (stopped in repair)
     - grt
     - 79,173
     - -1.198
     - -277.7
     - -0.061, -0.221
     - 149
     - not run
     - not reported
     - RTL fead2bf, scripts uncommitted
   * - Clock fanout split by parallel root buffers
     - cts
     - 79,173
     - -0.110
     - -0.786
     - 0.162, 0.100
     - not run
     - not run
     - 2,531,761 (61%)
     - RTL fead2bf, scripts 533ef00
   * - Metal3 and Metal5 cut less, antennas left to routing
     - grt
     - 79,173
     - -1.876
     - -320.0
     - -0.155, -0.171
     - 32
     - not run
     - not reported
     - RTL fead2bf, scripts 41e9005
   * - ``make route``: filler, detailed route, two antenna rounds
     - route
     - 79,173
     - -5.825 (sign-off)
     - -92.4 (sign-off)
     - -0.200, -0.186 (sign-off)
     - 32 at its start
     - 0
     - 2,534,667 (61%)
     - RTL fead2bf, scripts 41e9005
   * - ``make eco`` on sign-off's parasitics
     - eco
     - 79,173
     - -2.691 (repair's own)
     - -4.3 (repair's own)
     - 0.051 (repair's own)
     -
     - 0
     - 2,538,371 (61%)
     - RTL fead2bf, scripts c639685
   * - Second pass from synthesis: registers moved to nearer clock leaves
     - grt
     - 79,173
     - -2.549
     - -318.0
     - -0.205, -0.208
     - 31
     - not run
     - 2,531,728 (61%)
     - RTL fead2bf, scripts 44eeb6f
   * - Same, ``make route``
     - route
     - 79,173
     - -3.933 (sign-off SPEF)
     - -104.9 (sign-off SPEF)
     - -0.249, -0.213 (sign-off SPEF)
     - 31 at its start
     - 0
     - 2,534,444 (61%)
     - RTL fead2bf, scripts 44eeb6f
   * - ``make eco`` with slow clock nets split (rejected)
     - eco
     - 79,173
     - -2.017 (sign-off)
     - -187.8 (sign-off)
     - -0.045 (sign-off, fast)
     -
     - 0
     - 2,555,769 (62%)
     - RTL fead2bf, scripts 4349464
   * - ``make eco``, reset trees strengthened and held
     - eco
     - 79,173
     - -2.075 (sign-off)
     - -181.0 (sign-off)
     - pass (sign-off)
     -
     - 0
     - 2,556,215 (62%)
     - RTL fead2bf, scripts 1f86484
   * - ``make eco``, new nets estimated from the placement
     - eco
     - 79,173
     - -2.068 (sign-off)
     - -16.6 (sign-off)
     - pass (sign-off)
     -
     - 0
     - 2,557,237 (62%)
     - RTL fead2bf, scripts f72a1a6

   * - Trial 1: repeaters every 300 um, margins, mouths without stacks
     - grt
     - 79,173
     - -2.386
     - -290.5
     - -0.001, -0.207
     - 4,657
     - not run
     - 2,607,704 (63%)
     - RTL fead2bf, scripts of 6780612 with ``-max_wire_length 300``
   * - Trial 3: channel partial words, capture registers at their pins
     - grt
     - 79,013
     - -0.810
     - -242.8
     - -0.162, -0.142
     - 0
     - not run
     - 2,539,595 (61%)
     - 6780612
   * - Closing run, ``make signoff`` from an empty build folder
     - grt
     - 79,013
     - -0.811
     - -271.9
     - -0.162, -0.160
     - 0
     - not run
     - 2,539,231 (61%)
     - 770def6
   * - Same run, repair on sign-off's parasitics and sign-off
     - eco
     - 79,013
     - -0.207 (sign-off)
     - -5.1 (sign-off)
     - pass (sign-off)
     -
     - 0
     - 2,562,199 (62%)
     - 770def6
   * - Trial 4: channel buffers, three corners, tree without dummy loads
     - grt
     - 79,013
     - -1.201
     - -342.0
     - 0.035, -0.171
     - 0
     - not run
     - 2,523,229 (61%)
     - RTL ff4f742, scripts of 182b5a8
   * - Closing run toward 1.1, ``make signoff`` from an empty build folder
     - place
     - 76,174
     - +0.195
     - 0.000
     - 0.017, -0.015
     - not run
     - not run
     - 2,378,636 (57%)
     - ef64913
   * - Same run
     - cts
     - 76,174
     - -0.057
     - -0.139
     - 0.143, 0.097
     - not run
     - not run
     - 2,524,735 (61%)
     - ef64913
   * - Same run
     - grt
     - 76,174
     - -1.026
     - -178.4
     - 0.077, -0.048
     - 0
     - not run
     - 2,524,735 (61%)
     - ef64913
   * - Same run, first repair round on sign-off's parasitics, and sign-off
     - eco
     - 76,174
     - -0.591 (sign-off)
     - -27.8 (sign-off)
     - -0.027 at fast (sign-off)
     -
     - 0
     - 2,526,962 (61%) before repair
     - ef64913
   * - Trial 8: gates moved, macro clusters, tree trim
     - cts
     - 76,174
     - -0.008
     - -0.008
     - 0.107, 0.098
     - not run
     - not run
     - 2,513,856 (61%)
     - ef64913 with ``flow/clock_trim.tcl``
   * - Trial 10: third repair round with the extraction fixes, on trial 9's database
     - eco
     - 76,174
     - +0.060 (sign-off)
     - 0.0
     - +0.030 at fast (sign-off)
     -
     - 0
     - 2,550,776 (61%)
     - e6baf15
   * - Trial 11: fourth round, far clock pins on copies of their leaf buffer
     - eco
     - 76,174
     - -0.079 (sign-off)
     - -0.133 (sign-off)
     - +0.028 at fast (sign-off)
     -
     - 0
     - not read
     - fc804f8
   * - Third closing run, ``make signoff`` from an empty build folder
     - cts
     - 76,209
     - -0.008
     - -0.008
     - 0.107, 0.098
     - not run
     - not run
     - 2,513,856 (61%)
     - f496c50
   * - Same run
     - grt
     - 76,209
     - -0.702
     - -206.1
     - -0.219, -0.231
     - 0
     - not run
     - 2,513,856 (61%)
     - f496c50
   * - Same run, two repair rounds on sign-off's parasitics, and sign-off
     - eco
     - 76,209
     - +0.045 (sign-off)
     - 0.0 (sign-off)
     - -0.066 at fast (sign-off)
     -
     - 0
     - 2,542,406 (61%)
     - f496c50
   * - Trial 12: third round on that database, hold repaired to 0.15 ns
     - eco
     - 76,209
     - +0.028 (sign-off)
     - 0.0 (sign-off)
     - +0.096 at fast (sign-off)
     -
     - 0
     - not read
     - f496c50, hold margin 0.15
   * - Trial 13: first round on the third closing run's routed database,
       a copy of its driver for each clock tree input over 0.3 ns at slow
     - eco
     - 76,209
     - -0.021 (sign-off)
     - -0.031 (sign-off)
     - +0.012 (sign-off)
     -
     - 0
     - 2,561,586 (62%)
     - dfb4708
   * - Fourth closing run: ``make signoff`` from an empty build folder, two
       repair rounds on sign-off's parasitics, and sign-off (SIGNOFF PASS,
       release 1.1)
     - eco
     - 76,209
     - +0.0097 (sign-off)
     - 0.0 (sign-off)
     - +0.099 at fast (sign-off)
     - 0
     - 0
     - 2,563,549 (62%)
     - dfb4708
   * - Sixth closing run (detector 1.2): ``make signoff`` from an empty
       build folder, four repair rounds on sign-off's parasitics, the fourth
       round's input met the stop, and sign-off (SIGNOFF PASS, release 1.2)
     - eco
     - 79,514
     - +0.057 (sign-off)
     - 0.0 (sign-off)
     - +0.102 at fast (sign-off)
     - 0
     - 0
     - 2,592,614 (62%)
     - e10ab16
   * - Trial 1 (power): the tree builder with ``sg13g2_buf_4`` sink
       clusters, on the scan database of the sixth closing run; clock network
       10.88 mW against 13.11 mW at the tree stage, latest pin 2.848 ns
     - cts
     - 79,514
     - -0.910
     - -12.363
     - +0.100 at fast
     -
     -
     - not read
     - e10ab16, buffer list changed
   * - Trial 2 (power): clock buffers sized by load after the tree builder,
       on the same scan database; clock network 7.58 mW at the tree stage,
       latest pin 2.677 ns, skew 0.570 ns at slow
     - cts
     - 79,514
     - -0.750
     - -10.509
     - +0.099 at fast
     -
     -
     - 2,470,332 (60%)
     - bd33237
   * - Trial 2, global route
     - grt
     - 79,514
     - -0.847
     - -169.017
     - -0.086 at fast
     - 0
     -
     - 2,470,332 (60%)
     - aa25f11
   * - Closing run toward release 1.3: ``make signoff`` from an empty build
       folder, tree sized by load and the power RTL, three repair rounds,
       sign-off (SIGNOFF PASS, 26.833 mW), skew 0.689 ns at slow over its
       limit
     - eco
     - 79,091 (sign-off size check)
     - +0.064 (sign-off)
     - 0.0 (sign-off)
     - +0.102 at fast (sign-off)
     - 0
     - 0
     - 2,513,174 (61%)
     - 85c0106
   * - Trial 14: late-leaf balance at the tree stage on 85c0106's scan
       database, skew 0.522 ns at slow (0.686 before)
     - cts
     - 79,091 (85c0106)
     - -0.006
     - -0.006
     - +0.100 at fast
     -
     -
     - 2,465,154 (59%)
     - b5db0d6
   * - Trial 14, global route
     - grt
     - 79,091 (85c0106)
     - -0.761
     - -108.641
     - +0.005 at fast
     - 0
     -
     - 2,465,154 (59%)
     - b5db0d6
   * - Trial 15: one repair round of the skew repair (first form) on
       85c0106's repaired database, skew 0.691 ns on sign-off's
       extraction (0.689 before)
     - eco
     - 79,091 (85c0106)
     - +0.063 (sign-off extraction)
     -
     - +0.117 at fast (sign-off extraction)
     -
     -
     - 2,513,307 (61%)
     - b5db0d6 (earlier form)
   * - Trial 16: SRAM clock chains of ``buf_2`` at the tree stage, clock
       network 6.461 mW against 6.718 mW on placement parasitics
     - cts
     - 79,091 (85c0106)
     - -0.006
     -
     - +0.100 at fast
     -
     -
     - 2,464,642 (59%)
     - b5db0d6
   * - First closing run of b5db0d6: ``make signoff`` from an empty build
       folder, global route
     - grt
     - 79,091 (85c0106)
     - -0.761
     - -107.883
     - +0.006 at fast
     - 0
     -
     - 2,464,642 (59%)
     - b5db0d6
   * - First closing run of b5db0d6, third repair round's input (skew
       0.576 ns at slow); the round stopped with EST-0104 and the make
       with status 2
     - eco
     - 79,091 (85c0106)
     - +0.032 (sign-off extraction)
     -
     - +0.087 (sign-off extraction)
     - 0
     -
     -
     - b5db0d6
   * - Closing run of release 1.3: ``make signoff`` from an empty build
       folder, two repair rounds, sign-off (SIGNOFF PASS, 26.587 mW),
       skew 0.550 ns at slow, every own check passed
     - eco
     - 79,091 (sign-off size check)
     - +0.027 (sign-off)
     - 0.0 (sign-off)
     - +0.079 (sign-off)
     - 0
     - 0
     - 2,513,571 (61%)
     - 383d144
   * - Estimate analysis on 383d144's build: the global-route stage with
       the fitted estimate, by hand at two threads on its tree database
       (same ``grt.odb`` byte for byte)
     - grt
     - 79,091 (85c0106)
     - -0.195 (fitted estimate), -0.761 (kit's)
     - -3.317 (fitted)
     -
     - 0
     -
     - 2,464,642 (59%)
     - 383d144
   * - Closing run of 195d50d: ``make signoff`` from an empty build folder,
       route start at -0.1955 ns on the fitted estimate, databases up to
       routing identical to 383d144's, same layout, SIGNOFF PASS, every
       own check passed
     - eco
     - 79,091 (sign-off size check)
     - +0.027 (sign-off)
     - 0.0 (sign-off)
     - +0.079 (sign-off)
     - 0
     - 0
     - 2,513,571 (61%)
     - 195d50d
   * - Closing run of the chain drain, tree stage: far registers moved
       onto leaves of clock gates, skew 1.138 ns at slow
     - cts
     -
     - -0.442
     - -1.786
     - +0.075 at fast
     -
     -
     -
     - 04651ba
   * - Same, global route (fitted estimate -0.939 ns), route start refused
     - grt
     -
     - -0.789
     -
     - -0.214 at fast
     - 0
     -
     -
     - 04651ba
   * - Far registers onto register-only leaves, tree stage, skew 0.558 ns
     - cts
     -
     - -0.253
     -
     - +0.100 at fast
     -
     -
     - 2,473,764 (60%)
     - 92eb123
   * - Same, global route (fitted estimate -0.803 ns), route start refused
       at -0.2 ns
     - grt
     -
     - -0.779
     - -10.563 (fitted)
     - -0.048 at fast (fitted)
     - 0
     -
     - 2,473,764 (60%)
     - 92eb123
   * - Route start at -1.0 ns, detailed routing, first repair round's
       input on sign-off's extraction (insertion 2.85 ns at bank 3's
       capture leaves); the round stopped with GRT-0703
     - eco
     -
     - -1.469 (sign-off extraction)
     -
     - -0.218 (sign-off extraction)
     - 0
     - 0
     - 2,476,066 (60%)
     - d28bfdb
   * - Rounds counting the rebuffer chains only: second round's input on
       sign-off's extraction, worse than the first's; run stopped as not
       converging (SPEF read-back warnings on lane 0)
     - eco
     -
     - -2.233 (sign-off extraction)
     - -13.226
     - -0.135 at fast (sign-off extraction)
     - 0
     -
     -
     - 8492854
   * - Rounds without the buffering pass, banks 1 and 3's SRAM leaf moved
       up: second round's input on sign-off's extraction (skew 0.719 ns,
       insertion 2.691 ns)
     - eco
     -
     - -0.146 (sign-off extraction)
     -
     - +0.026 (sign-off extraction)
     - 0
     -
     -
     - a45fcbc
   * - Same, third round's input (skew 0.723 ns, insertion 2.695 ns); the
       round stopped with EST-0104 in its weak-driver fix
     - eco
     -
     - -0.026 (sign-off extraction)
     -
     - +0.014 (sign-off extraction)
     - 0
     -
     -
     - a45fcbc
   * - Rounds with gate-driven leaves delayed: second round's input
       (skew 0.682 ns, insertion 2.732 ns)
     - eco
     -
     - -0.024 (sign-off extraction)
     -
     - +0.002 (sign-off extraction)
     - 0
     -
     -
     - 363f4ca
   * - Same, third round's input: skew 0.519 ns, insertion 2.674 ns, six
       lane 3 clock tree inputs over 0.3 ns at slow; the round stopped
       with EST-0104 in an ``insert_buffer``
     - eco
     -
     - +0.054 (sign-off extraction)
     -
     - +0.029 (sign-off extraction)
     - 0
     -
     -
     - 363f4ca
   * - Re-run of the repair stage at cd01777 from the same routed
       database: second round's input (skew 0.670 ns, insertion 2.719 ns),
       not the same as 363f4ca's; third round's input +0.054 ns (skew
       0.609 ns, insertion 2.741 ns), fourth -0.079 ns (skew 0.471 ns,
       insertion 2.651 ns); stopped at the landing
     - eco
     -
     - -0.007 (sign-off extraction)
     -
     - +0.002 (sign-off extraction)
     - 0
     -
     -
     - cd01777
   * - Second round's output as the repaired database, sign-off: SIGNOFF
       PASS, 29 checks (own checks failed on one dead clock cell)
     - signoff
     -
     - +0.054 (sign-off)
     -
     - +0.017 (sign-off)
     - 0
     - 0
     - 2,536,253 (61%)
     - cd01777
   * - Clock clean stage (one buffer and its diode removed, 0 routing
       violations), sign-off: SIGNOFF PASS, 29 checks
     - signoff
     -
     - +0.054 (sign-off)
     -
     - +0.017 (sign-off)
     - 0
     - 0
     - 2,536,224 (61%)
     - 131d347
   * - Clean run from an empty build folder, first repair round's trial
       at 4 threads on section 25's routed database and first extraction:
       second round's input (skew 0.518 ns, insertion 2.524 ns)
     - eco
     -
     - -0.002 (sign-off extraction)
     -
     - -0.014 (sign-off extraction)
     - 0
     -
     -
     - f093f5f
   * - ``make signoff`` from an empty build folder, repair rounds:
       second round's input -0.013 ns, third -0.044 ns, fourth (converged,
       skew 0.524 ns, insertion 2.533 ns)
     - eco
     -
     - +0.045 (sign-off extraction)
     -
     - +0.123 (sign-off extraction)
     - 0
     -
     -
     - f093f5f
   * - Same run, clock clean stage (no change), sign-off: SIGNOFF PASS,
       29 checks, every own check passed; power 27.121 mW
     - signoff
     -
     - +0.045 (sign-off)
     -
     - +0.123 (sign-off)
     - 0
     - 0
     - 2,529,121 (61%)
     - f093f5f

   * - Tree stage of 195d50d (release 1.4) rebuilt from an empty build
       folder at 8 threads; clock network 6.452 mW on placement
       parasitics with f093f5f's sign-off activity, free registers' tree
       0.970 mW, skew 0.522 ns at slow
     - cts
     -
     - -0.006
     - -0.006
     - +0.100 at fast
     -
     -
     - 2,464,642 (59%)
     - 195d50d
   * - f093f5f's tree stage read the same way: 6.720 mW, free registers'
       tree 1.234 mW (two levels more: the main reset synchronizer at the
       die's left edge widens the builder's box)
     - cts
     -
     - -0.253
     - -0.980
     - +0.100 at fast
     -
     -
     - 2,473,764 (60%)
     - f093f5f
   * - Trial on f093f5f's scan database: outlying free registers off the
       builder's box; 6.578 mW, free registers' tree 1.076 mW, skew
       0.558 ns
     - cts
     -
     - -0.253
     - -1.020
     - +0.100 at fast
     -
     -
     - 2,473,486 (60%)
     - c817955 (earlier form)
   * - Same, and ``buf_8`` above the leaves up to 400 um: 6.413 mW, skew
       0.575 ns, latest pin 2.630 ns
     - cts
     -
     - -0.243
     - -1.285
     - +0.100 at fast
     -
     -
     - 2,473,395 (60%)
     - c817955 (earlier form)
   * - Same with ``buf_8`` up to 500 um: 6.329 mW, skew 0.654 ns, latest
       pin 2.762 ns; not taken
     - cts
     -
     - -0.278
     - -3.304
     - +0.099 at fast
     -
     -
     - 2,474,001 (60%)
     -
   * - 400 um and delay chain buffers of ``buf_4``: 6.284 mW, skew
       0.635 ns, latest pin 2.686 ns
     - cts
     -
     - -0.243
     - -1.264
     - +0.100 at fast
     -
     -
     - 2,473,359 (60%)
     - 2c25242 (earlier form)
   * - Trial on f093f5f's routed database and first extraction: gate-driven
       leaves delayed after the gate (40 of the 75 delays); second round's
       input (skew 0.524 ns, insertion 2.529 ns)
     - eco
     -
     - -0.015 (sign-off extraction)
     -
     - +0.001 (sign-off extraction)
     - 0
     -
     -
     - c817955 (earlier form)

   * - ``make signoff`` from an empty build folder, global route
       (fitted estimate -0.641 ns, route start taken)
     - grt
     -
     - -0.641 (fitted)
     -
     -
     - 0
     -
     -
     - c817955
   * - Same run, repair rounds: first round's input -0.927 ns (skew
       0.732 ns, 222 delays), second -0.077 ns, third -0.030 ns; the third
       round stopped with RSZ-0074 in ``repair_design`` and the make with it
     - eco
     -
     - -0.030 (sign-off extraction)
     -
     - +0.009 (sign-off extraction)
     - 0
     -
     -
     - c817955
   * - ``make signoff`` from an empty build folder, side by side with the
       run above, global route (fitted estimate -0.640 ns)
     - grt
     -
     - -0.640 (fitted)
     -
     -
     - 0
     -
     -
     - 2c25242
   * - Same run, repair rounds: first round's input -0.969 ns (skew
       0.949 ns, 472 delays), second +0.021 ns, third +0.005 ns, fourth
       converged (skew 0.497 ns, insertion 2.543 ns)
     - eco
     -
     - +0.021 (sign-off extraction)
     -
     - +0.055 (sign-off extraction)
     - 0
     -
     -
     - 2c25242
   * - Same run, clock clean stage (no change), sign-off: SIGNOFF PASS,
       29 checks, every own check passed; power 26.944 mW
     - signoff
     -
     - +0.022 (sign-off)
     -
     - +0.029 (sign-off)
     - 0
     - 0
     - 2,534,582 (61%)
     - 2c25242
   * - Trial on 2c25242's routed database and first extraction: early
       leaves judged against the latest leaf not below a branch made
       ``buf_16`` (not committed); 88 delays, second round's input (skew
       0.537 ns, insertion 2.560 ns)
     - eco
     -
     - +0.002 (sign-off extraction)
     -
     - -0.025 (sign-off extraction)
     - 0
     -
     -
     - 2c25242 (changed)

The placed runs before 5077f16 used the RTL of 1b024f3, and the last two of
them a445450. Commit hashes name the RTL that was synthesized. The scripts of
the runs from 5077f16 on are those of this folder's records, not yet
committed when the runs were made.

2. Records
----------

The runs that decided something have a record each:

- ``test_mode.rst``: the test controls in the flow constraints.
- ``adders.rst``: Booth multipliers and the carry trees of the adders.
- ``place.rst``: the placement order, the rebuffer chains of setup repair,
  and the worst paths.
- ``scan_cts.rst``: scan stitching, the clock tree and its SRAM clock pins,
  and global routing.
- ``route.rst``: the column gap and the overflow over the banks, the clock
  repeater spacing and fanout, timing on global routes, the repair on the
  routed database and the sign-off runs; section 7 for the second pass
  (reset trees, clock leaves, DRC without the extra rules).
- ``closure.rst``: the causes of f72a1a6's misses, the trial runs of their
  fixes, the clock tree as built and the closing run of ``make signoff``;
  sections 6 to 9 for the closure toward 1.1 (trials 4 to 9 and the run
  at ef64913), section 10 for the extraction fixes of the repair rounds
  (trials 10 and 11), section 11 for the third closing run at f496c50 and
  section 12 for the clock net above the bank capture gates (trial 13),
  section 13 for the fourth closing run at dfb4708 (release 1.1) and
  section 14 for detector 1.2, its six closing starts and the closing run
  at e10ab16 (release 1.2), sections 15 to 17 for the closing run of
  85c0106, section 18 for its clock skew (trials 14 and 15), section 19
  for the first closing run of b5db0d6, section 20 for the closing run
  at 383d144 (release 1.3), section 21 for the extra DRC rules on its GDS
  section 22 for the closing run at 195d50d, with the route start,
  section 23 for the closing run of the chain drain (04651ba onward),
  section 24 for the causes of its misses, section 25 for its
  closing run at 363f4ca to 131d347 and section 26 for the clean
  closing run at f093f5f.
- ``route.rst``, section 9: the fitted global-route estimate and the route
  start.
- ``power.rst`` and ``views.rst``: the workload power breakdown and the
  hand-off views with their read-back.

``signoff run --early`` on the placed database of ``make ci-flow`` (RTL of
a445450) gave SIGNOFF PARTIAL, with lock, exceptions, constrained and sdc
passed. It has not been run on the later databases.
