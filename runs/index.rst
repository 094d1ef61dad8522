Runs
====

Each row is one run of the flow or of sign-off. Timing is setup at SS (0.63 V,
100 C) with the SDC's 30 ps uncertainty and 5% derate; before the clock tree
the clocks are ideal. Hold is not timed before the clock tree. The routed tile
(route-1) was built from the tile netlist of synth-1, before the third queue slot, and
the first routed top (route-top-4) on that tile's views. Figures of routed runs are
sign-off's, from its own extraction, except the trial rows, which give the flow's
own figures after its final extraction. Area is the
standard-cell area without fill, taps or macros. Records of the runs that
decided something are linked in the last column. ``signoff.csv`` holds the main
figures of the last whole sign-off run of each level, written by
``signoff run ... --record``; sign-off's record check compares later runs with it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 8 9 7 10 12

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - tile
     - synthesis
     - -95.3
     - 
     - 
     - 
     - 
     - 5,268
     - ``synth_first.rst``
   * - synth-1
     - top
     - synthesis
     - -198.7
     - 
     - 
     - 
     - 
     - 2,615
     - ``synth_first.rst``
   * - place-1
     - tile
     - legalized placement
     - +14.4
     - 0
     - 
     - none
     - 
     - 5,932
     - ``place_first.rst``
   * - place-1
     - top
     - legalized placement
     - -157.1
     - -459.8
     - 
     - 2.0% of die
     - 
     - 
     - ``place_first.rst``
   * - ci-1
     - tile
     - legalized placement
     - +33.4
     - 0
     - 
     - none
     - 
     - 5,936
     - ``ci_first.rst``
   * - ci-1
     - top
     - legalized placement
     - -16.8
     - -16.8
     - 
     - 2.3% of die
     - 
     - 4,883
     - ``ci_first.rst``
   * - ci-2
     - tile
     - legalized placement
     - +42.3
     - 0
     - 
     - 
     - 
     - 6,292
     - ``ci_first.rst``
   * - ci-2
     - top
     - legalized placement
     - -58.0
     - -58.0
     - 
     - 
     - 
     - 5,057
     - ``ci_first.rst``
   * - route-1
     - tile
     - GDS, sign-off layout and timing checks
     - +35.0
     - 0
     - +12.5 (FF)
     - none
     - 0
     - 6,544
     - ``route_tile_first.rst``
   * - ci-3
     - tile
     - legalized placement
     - +44.2
     - 0
     - 
     - 
     - 
     - 6,366
     - ``ci_first.rst``
   * - ci-3
     - top
     - legalized placement
     - +73.0
     - 0
     - 
     - 
     - 
     - 5,043
     - ``ci_first.rst``
   * - route-top-4
     - top
     - GDS, sign-off timing and layout checks
     - +6.3
     - 0
     - -4.3 (FF)
     - none
     - 0
     - 6,925
     - ``route_top_first.rst``
   * - route-2
     - tile
     - GDS, whole sign-off
     - @TILE_SETUP@
     - 0
     - @TILE_HOLD@ (FF)
     - none
     - 0
     - 6,898
     - ``route_second.rst``
   * - route-2
     - top
     - GDS, whole sign-off
     - +38.9
     - 0
     - +10.6 (FF)
     - none
     - 0
     - 7,127
     - ``route_second.rst``
   * - flat-2
     - partition
     - flat timing, both levels' final layouts
     - +28.5
     - 0
     - +9.2 (FF)
     - 
     - 
     - 
     - ``route_second.rst``
   * - route-3
     - top
     - GDS, whole sign-off (SRAM row grid)
     - +24.7
     - 0
     - +12.6 (FF)
     - none
     - 0
     - 6,684
     - ``route_second.rst``
   * - flat-3
     - partition
     - flat timing, both levels' final layouts
     - +10.7
     - 0
     - +12.2 (FF)
     - 
     - 
     - 
     - ``route_second.rst``
   * - route-4
     - tile
     - GDS, whole sign-off (release run)
     - +35.4
     - 0
     - +11.7 (FF)
     - none
     - 0
     - 6,898
     - ``route_third.rst``
   * - route-4
     - top
     - GDS, whole sign-off (release run, port register skew failed)
     - +15.3
     - 0
     - +5.3
     - none
     - 0
     - 6,960
     - ``route_third.rst``
   * - flat-4
     - partition
     - flat timing, both levels' final layouts
     - +19.2
     - 0
     - +5.6 (FF)
     - 
     - 
     - 
     - ``route_third.rst``
   * - route-5
     - top
     - GDS, whole sign-off (30 ps lead for gated port registers)
     - +5.5
     - 0
     - +4.5
     - none
     - 0
     - 7,071
     - ``route_third.rst``
   * - flat-5
     - partition
     - flat timing, both levels' final layouts
     - +30.7
     - 0
     - +5.2 (FF)
     - 
     - 
     - 
     - ``route_third.rst``
   * - flat-6
     - partition
     - flat timing, route-5's top after the ECO over shared tile clock buffers
     - +30.7
     - 0
     - +5.0 (FF)
     - 
     - 
     - 
     - ``route_fourth.rst``
   * - route-6
     - tile
     - GDS, whole sign-off (release run, 20 scan chains)
     - +29.4
     - 0
     - +11.0 (FF)
     - none
     - 0
     - 6,950
     - ``route_fourth.rst``
   * - route-6
     - top
     - GDS, whole sign-off (release run, 24 scan chains)
     - +24.4
     - 0
     - +6.8 (FF)
     - none
     - 0
     - 6,472
     - ``route_fourth.rst``
   * - flat-7
     - partition
     - flat timing, both levels' final layouts
     - +12.1
     - 0
     - +6.9 (FF)
     - 
     - 
     - 
     - ``route_fourth.rst``
   * - flat-8
     - partition
     - flat timing, route-6's top after the ECO with a delay buffer ahead of an early tile pin
     - +12.1
     - 0
     - +6.9 (FF)
     - 
     - 
     - 
     - ``route_fifth.rst``
   * - route-7
     - tile
     - GDS, whole sign-off (release run, ICGx3 SLVT clock gates)
     - +32.3
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 6,768
     - ``route_fifth.rst``
   * - route-7
     - top
     - GDS, whole sign-off (release run, gates sized, 20 ps repair aim)
     - +17.1
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,699
     - ``route_fifth.rst``
   * - flat-9
     - partition
     - flat timing, both levels' final layouts
     - +23.2
     - 0
     - +11.4 (FF)
     - 
     - 
     - 
     - ``route_fifth.rst``
   * - trial-A
     - top
     - routed from the tree stage: split clock gates
     - -10.9
     - 
     - +11.3 (FF)
     - none
     - 0
     - 6,482
     - ``route_sixth.rst``
   * - trial-B
     - top
     - routed: A, lockup latch beside its chain's last flop
     - -140.4
     - -250.4
     - +8.5 (FF)
     - none
     - 0
     - 6,585
     - ``route_sixth.rst``
   * - trial-C
     - top
     - global route: B with a trunk of 12 taps; stopped at the timing ECO
     - -87.1
     - -102.0
     - +11.2 (FF)
     - none
     - 0
     - 6,675
     - ``route_sixth.rst``
   * - trial-D
     - top
     - routed: A, register clock's latch on its own arm, SRAMs 80 ps early
     - +20.9
     - 0
     - +11.4 (FF)
     - none
     - 0
     - 6,464
     - ``route_sixth.rst``
   * - trial-E
     - top
     - routed: D with the SRAMs 60 ps early
     - +25.1
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,351
     - ``route_sixth.rst``
   * - trial-F
     - top
     - routed: D with the SRAMs 40 ps early
     - +20.8
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,467
     - ``route_sixth.rst``
   * - trial-G
     - top
     - routed: E without hold repair on the global routes
     - +31.2
     - 0
     - +11.2 (FF)
     - none
     - 0
     - 6,183
     - ``route_sixth.rst``
   * - trial-H
     - top
     - routed: G with the arm behind the register clock's delay
     - +28.8
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,462
     - ``route_sixth.rst``
   * - trial-I
     - top
     - routed: G with the arm built from the port before the root's delay
     - +31.2
     - 0
     - +11.2 (FF)
     - none
     - 0
     - 6,183
     - ``route_sixth.rst``
   * - trial-J
     - top
     - routed: I with arm buffers every 100 um; sign-off's clock check failed
     - +11.2
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,210
     - ``route_sixth.rst``
   * - route-8
     - tile
     - GDS, whole sign-off with ``--release`` (release 1.0)
     - +32.3
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 6,768
     - ``release_first.rst``
   * - route-8
     - top
     - GDS, whole sign-off with ``--release`` (release 1.0, trial I)
     - +43.6
     - 0
     - +11.2 (FF)
     - none
     - 0
     - 6,183
     - ``release_first.rst``
   * - flat-10
     - partition
     - flat timing, both levels' final layouts (release 1.0)
     - +26.2
     - 0
     - +11.2 (FF)
     - 
     - 
     - 
     - ``release_first.rst``
   * - eco-1
     - top
     - ECO of release 1.1 on route-8's top to GDS, whole sign-off with ``--release``
     - +43.5
     - 0
     - +11.2 (FF)
     - none
     - 0
     - 6,200
     - ``release_1_1.rst``
   * - flat-11
     - partition
     - flat timing, the tile and the ECO's top (release 1.1)
     - +26.2
     - 0
     - +11.2 (FF)
     - 
     - 
     - 
     - ``release_1_1.rst``
   * - check-1.1
     - all
     - ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` on a clean checkout of ``e9ca499`` (release 1.1), 152 minutes, exit 0
     - +43.5
     - 0
     - +11.2 (FF)
     - none
     - 0
     - 
     - README
   * - route-9
     - top
     - routed: gated SRAM clocks, leaf clusters of 20 um (the flow's figures); tree 40 ps late
     - +16.4
     - 0
     - +11.9 (FF)
     - none
     - 0
     - 6,409
     - ``release_2_0.rst``
   * - route-10
     - top
     - routed: leaf clusters of 40 um (the flow's figures); sign-off failed the register clock's port skew
     - +31.1
     - 0
     - +11.0 (FF)
     - none
     - 0
     - 6,114
     - ``release_2_0.rst``
   * - route-11
     - top
     - GDS, whole sign-off with ``--release`` (release 2.0): lockup latch on its pin's row
     - +19.7
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,154
     - ``release_2_0.rst``
   * - flat-12
     - partition
     - flat timing, both levels' final layouts (release 2.0)
     - +26.2
     - 0
     - +11.4 (FF)
     - 
     - 
     - 
     - ``release_2_0.rst``
   * - route-12
     - top
     - GDS, whole sign-off with ``--release`` at ``77486c9``: the tile-count refusal; both levels byte for byte release 2.0's
     - +19.7
     - 0
     - +11.3 (FF)
     - none
     - 0
     - 6,154
     - ``release_2_0_resign.rst``
   * - flat-13
     - partition
     - flat timing, both levels' final layouts (``77486c9``)
     - +26.2
     - 0
     - +11.4 (FF)
     - 
     - 
     - 
     - ``release_2_0_resign.rst``
