Mutant survivors
================

The mutant check draws 30 mutants over the RTL and 20 more in control logic, and runs every
bench run on each. The tile level runs the top's bench with every tile built from the mutated
RTL, while at the top level a mutant sits in one instance. The last whole tile run caught 27 of
30 and 16 of 20, and a top run of the same RTL caught 30 of 30 and 18 of 20 (``--only mutants``).
The seven tile survivors and the two top survivors split into two gaps in the bench, six
changes that no run at the ports can tell apart, and one that moves only the timing at the ports
as long as a register's power-up value allows it.

New tests
---------

Mutant 14 holds bit 0 of a tile's scan return register at 1, which puts a constant 1 on
``scan_out[0]``. The bench never looked at the scan ports. The new test ``scan`` holds
``scan_en`` high for 6,000 cycles with random ``scan_in`` and accepts each ``scan_out[c]`` only
if it stays at 0, as the RTL drives it, or if it repeats ``scan_in[c]`` after some number of
flip-flops, inverted or not, as a stitched chain does. Chain 8 is sampled on ``cfg_clk``. Both
resets follow, and traffic runs with ``scan_in`` still toggling, which functional mode ignores.
The test states only what the interface says of the test ports, so it holds on the netlists too,
which the sign-off command also simulates.

Mutant 99 holds the tile's reset register at 0, so no tile of the row is ever reset. Rays in the
tile row then finish after a core reset, and those of a last pass write final hits that arrive
behind the stretched reset. None of the existing resets landed while a last pass was in the
row: ``reset_pulses`` resets early in batches of three to seven passes, and the random points
of ``core_reset`` missed the window of about a dozen cycles. The new test ``pass_reset`` sends 30
one-segment batches, whose single pass is also their last, resets the core 0 to 87 cycles after
each batch's last ray and then offers single-ray batches from the first cycle after the reset.
On mutant 99 a late final hit replaced a new ray's result and then held back a drain::

    MISMATCH at cycle 30507, hit 1331
      expected tag 00b66 hit 1 t 0f34f (486.617) triangle 0
      received tag 00b66 hit 1 t 4a46b (2376.836) triangle 1
    ERROR at cycle 36904: no progress for 6000 cycles: 0 beats, 0 rays, 1 hits outstanding

Both tests pass on the clean RTL. They join existing runs, ``+test=core_reset,reset_pulses,pass_reset``
and ``+test=cfg_reset,scan`` at the top and ``+test=core_reset,reset_pulses,pass_reset`` and
``+test=scan`` for the tile, so the top keeps 12 runs. All RTL runs together took 9.1 s at the
top and 6.1 s at the tile level. The top's gate-level check (``--only gatesim``) passed all 24
runs on the synthesized and the final netlist from three random starts and from all ones. There
the tiles are simulated as RTL, so only the ``cfg_clk`` chain is stitched, and it inverts. With
the tile's final netlist in every tile position, as the tile's gate-level check simulates it,
both new tests pass from a random and an all-ones start, and every core chain shows::

    top, final netlist:   scan chain 8: 65 flip-flops, inverted
    tile, final netlist:  scan chain 0: 4240 flip-flops

Survivors that no test can tell apart
-------------------------------------

For the rest we prove that the change cannot reach the ports. ``tests/mutants/prove.py``
applies each change as a patch to a copy of the tile RTL, elaborates the original and the
changed design with Yosys, turns every register behind a clock gate cell into a register that
loads when the gate's enable or test input is high, and puts both models side by side in a
harness. ABC's PDR then shows, from a start of zeros, that the harness output ``differ`` never
rises. Three harnesses are used: ``links_harness.v`` for the edge registers alone, with the
stage clocks free to tick in any cycle, ``tile_harness.v`` for the whole tile with its shear,
edge and distance units cut out (both tiles get the same unit outputs, and the units' inputs and
clock enables must match in every cycle), and ``row_harness.v`` for the scan return of a row.

A mutant that makes the units load other values, such as 90, needs more than equal unit
inputs. For these the tile harness takes a difference model (``DIFFERENCE``), which
``prove.py`` writes from the units' own elaboration. It keeps a flag for every unit register of
the changed tile. The flag is set when the two tiles clock that register differently, and when
both clock it, it takes the OR of the flags and input differences in the register's cone. Both
tiles start equal, so a clear flag means the two registers hold the same value. The changed
tile's units then give the original tile's outputs, except where an output's cone holds a set
flag or a differing input, and there they give free values of their own. The memory pass leaves
a hold path on the distance unit's slice products, which are written at every edge of their
clock, and a flag that reads its own register would never clear. The script therefore
simplifies each unit (``opt_expr -mux_undef``) and proves the simplified unit equal to the
elaborated one with Yosys's ``equiv_induct`` before it builds the model. With one subtractor of
the simplified edge unit turned into an adder, that step stops the script with 28 unproven
equivalences (a trial in ``build/mutant_trials/guard_fail``).

The harnesses hold the inputs to what the row can send and compare each output where the row
reads it:

* functional mode, ``scan_en`` low;
* a reset lasts at least 36 cycles, as the top's stretch makes it (``LONG_RESET``);
* the west neighbour's out-edge register, which its reset clears a cycle earlier, sends no ray
  valid, pass-start or load valid bit while this tile's reset register is high. In the top
  these come from the pass sequencer's issue register and the strip builder's load register,
  both cleared by the same reset (``IN_EDGE_RESET``);
* after a reset no valid ray arrives before the first pass start, because the pass sequencer
  marks slot 0 of every pass (``PASS_ORDER``);
* the east neighbour takes ray and load valid bits unless its reset is high, reads their fields
  only with the valid bit, and takes vertex, edge and hit fields at stages 4, 6 and 18, whose
  clock gates the valid bits of stages 3, 5 and 17 enable. The hit return reads hit fields only
  with the valid bit. Inside the tile the stage 1 registers read the current triangle and the
  ray fields when the in-edge valid bit is set, and nothing reads the in-edge pass-start bit.

Each proof has a twin that drops one condition or compares every output in every cycle, and
that twin must show a difference. The data proof of 90 has one more, ``free_units``, which gives
the changed tile free unit outputs in every cycle, so the proof is seen to rest on the
difference model. Three faults that the bench does catch, an inverted load pass, a stuck vertex
select and the distance unit's triangle valid held at 1, must also show one under all the
conditions, so the harnesses can see a real fault. The last one changes a unit input and runs
with the difference model. The bench, built on that change in ``build/mutant_trials/tri_valid``, reported
11 mismatches and failed in each of ``+test=strips,segments`` and ``+test=random,banks``. The
command and its result (104 s)::

    python3 tests/mutants/prove.py --work build/mutant_trials/proofs
    PASS  load_valid_reset                     proved               expected proved
    PASS  load_valid_reset.open_edge           differs (frame 3)    expected differs
    PASS  pass_start_reset                     proved               expected proved
    PASS  pass_start_reset.open_edge           differs (frame 4)    expected differs
    PASS  pass_start_reset_value               proved               expected proved
    PASS  pass_start_reset_value.any_order     differs (frame 4)    expected differs
    PASS  pass_start_reset_value.every_cycle   differs (frame 2)    expected differs
    PASS  hit_gate_test_pin                    proved               expected proved
    PASS  hit_gate_test_pin.every_cycle        differs (frame 1)    expected differs
    PASS  stage_valid_reset                    proved               expected proved
    PASS  stage_valid_reset.short_reset        differs (frame 20)   expected differs
    PASS  stage_data_reset                     proved               expected proved
    PASS  stage_data_reset.short_reset         differs (frame 20)   expected differs
    PASS  stage_data_reset.every_cycle         differs (frame 8)    expected differs
    PASS  stage_data_reset.free_units          differs (frame 6)    expected differs
    PASS  stage_data_reset_ones                proved               expected proved
    PASS  stage_data_reset_ones.short_reset    differs (frame 2)    expected differs
    PASS  scan_return_inverted                 proved               expected proved
    PASS  scan_return_inverted.odd_row         differs (frame 18)   expected differs
    PASS  load_pass_inverted                   differs (frame 1)    expected differs
    PASS  vertex_select_stuck                  differs (frame 7)    expected differs
    PASS  triangle_valid_stuck                 differs (frame 22)   expected differs
    22 passed, 0 failed

The ``_ones`` cases start every register at 1, as the mutant runs do. There the tile's reset
register is already high, and the harness counts the first reset from the first cycle.

Outcomes
--------

======  =====  ==========================================  ==============================================
Mutant  Level  Change                                      Outcome
======  =====  ==========================================  ==============================================
7       tile   test input of the stage 19 clock gate       survives: the hit out-edge fields then load in
               stuck at 1                                  every cycle, but the row reads them only when
                                                           valid or at the next tile's merge of the same
                                                           ray. Proved (``hit_gate_test_pin``).
12      tile   bit 5 of the first scan return register     survives: the return carries the last tile's
               inverted                                    constant 0 back through ten inverting tiles,
                                                           which cancel. Proved for ten tiles, differs for
                                                           nine (``scan_return_inverted``).
14      tile   bit 0 of the second scan return register    killed by ``scan``
               stuck at 1
90      tile   stage valid bits not cleared by reset       survives: a 36-cycle reset outlasts the 18
                                                           stages, so the stages drain under reset, and
                                                           what the drain loads is written again before
                                                           the row reads it. Proved for the valid bits
                                                           (``stage_valid_reset``) and for every output
                                                           with its data, from zeros and from ones
                                                           (``stage_data_reset``,
                                                           ``stage_data_reset_ones``).
99      tile   the tile's reset register stuck at 0        killed by ``pass_reset``
100     tile   in-edge pass-start register resets to 1     survives: the extra pass start after the reset
                                                           meets the next tile while its reset still
                                                           holds, and the triangle it copies is replaced
                                                           at the first real pass start. Proved
                                                           (``pass_start_reset_value``).
107     tile   load valid in-edge register not reset       survives: the bit it would clear is already
                                                           low. Proved (``load_valid_reset``).
94      top    tile 3's in-edge pass-start register not    survives, as 107. Proved
               reset                                       (``pass_start_reset``).
97      top    ``walk_state == WALK_WAIT`` held at 0 as    caught by the project's own strip fetch
               the load condition of the strip builder's   checker (``check-strip-fetch``), which fails
               code word count                             on a fetch past the record's code words from a
                                                           start of ones. The sign-off command's mutant
                                                           check still counts it as a survivor, since
                                                           the testbench passes (below).
======  =====  ==========================================  ==============================================

Mutant 97
---------

The strip builder loads ``words_total``, the number of code words of the cluster, in every
``WALK_WAIT`` cycle, and reads it only in ``WALK_RUN``, where it stops the code word fetches.
Mutant 97 holds the load condition at 0, so the count keeps its power-up value. A count below
the record's word count stops the walk for good. A larger count lets the walk go on fetching
words past the last one whenever the two-word queue has room. The cursor stops at the last code,
so these words are never used, but each fetch takes the vertex buffer's read port for a cycle
in which the walk would have read a vertex. The segments and hits stay those of the original,
and the last segment of a walk can finish a few cycles later. The mutant runs start with every
register at 1, which gives a count of 127, and a record has at most 64 code words.

We built the bench of the top's mutant run with ``tests/mutants/port_trace.sv`` added. It binds
a module into the top that prints every transfer on the ray, fill and hit ports and every change
of ``ray_ready``, ``fill_ready`` and ``hit_valid``, with its cycle. Every bench run then ran with
``+signoff_mutant=97`` and without it, from a start of ones (``+verilator+rand+reset+1``, as in
the mutant runs) and from a start of zeros, and ``tests/mutants/compare_traces.py`` compared each
pair (``build/mutant_trials/m97``):

==========================================  ===============================================
Runs                                        From a start of ones
==========================================  ===============================================
``random,banks``, ``workload``,             both pass, ports the same in every cycle
``backpressure``, ``strips,segments``,
``cfg_reset,scan``, ``repeats,strobes``,
``arithmetic``
``groups``                                  both pass, the same 389 hit records in order,
                                            72 of them 1 to 3 cycles later and 40 one cycle
                                            earlier
``short_batches,final_writes``              both pass, the same 3,682 hit records in order,
                                            3,217 of them 1 to 4 cycles later and one 80
                                            cycles later
``errors,error_clears``,                    both pass, ports differ from cycles 2,353, 929
``core_reset,reset_pulses,pass_reset``,     and 21,490 on. These runs reset or disable the
``registers,register_pairs,status,``        block at set cycles, so later hits change which
``counters,enable``                         rays are cut off.
==========================================  ===============================================

The workload's batch interval stays at 225 cycles. From a start of zeros the original passes
all twelve runs and the mutant fails every one. The workload run stops with::

    ERROR at cycle 6308: no progress for 6000 cycles: 240 beats, 576 rays, 640 hits outstanding

So from a start of ones the mutant changes only when things happen at the ports. The TIU
interface, section Flow control, leaves the cycle in which a hit leaves free and bounds only the
mean interval between the last hits of consecutive batches, at 272 cycles. A test that pinned
hit cycles would check this implementation's schedule, not the interface, and no port can set
the count's power-up value, which the original loads before its first read. No proof can stand
in either, because the mutant does change the ports' timing, and from zeros their function.
Mutant 97 therefore stays a survivor of the sign-off command's mutant check.

Strip fetch checker
~~~~~~~~~~~~~~~~~~~

The ports leave the fetch cycles free, but a checker inside the design can judge the fetches
themselves. We bind ``tb/strip_fetch_checker.sv`` into the strip builder. In the cycle in which
the walk leaves ``WALK_WAIT`` it takes the code count that the vertex decoder hands over for the
walked buffer, and a record of NC codes has (NC + 1) / 2 code words. Every ``do_fetch`` cycle is
one fetch, and a fetch of a word at or past that count, or outside a walk, fails the run with
``$error``. At the end the checker prints how many fetches it checked in how many walks, and a
run that checked none fails as well. As with the ERROR clear checker, the run is one of the
project's own (``scripts/strip_fetch.mk``), because the sign-off testbench stays at the ports.

The run is the testbench's ``+test=strips,segments,repeats``. These give strips that restart and
end mid-segment, fans, empty strips, vertices 64 and 65, two records in one vertex buffer, strip
lengths of 1 to 20 triangles and long runs of empty STARTs. Every register of the top starts at
1, as in the mutant runs (``+verilator+rand+reset+1``). The mutant shows only from a power-up
count above the record's, and ones give 127 against at most 64 words, so every walk can overrun.
From zeros or from an unknown start the held count stops the first walk instead, which the
testbench fails (``no progress``), and the checker then reports that it checked no fetch.

``check-strip-fetch-fails`` copies the RTL to ``build/checks/strip_fetch_fail`` and applies
``tests/mutants/walk_wait_load.patch``. The patch holds the load condition of ``words_total`` at 0
and leaves the loads of ``codes`` and ``malformed`` as they are, as in mutant 97. The target
passes only when the run fails with the checker's message. Both targets gave the same figures on
the 1.0 RTL and on the 1.1 ECO copy (``CHECK_LEVEL=tiu_eco``), in about 5 s a run:

======  =======  =====  ===============  ==========
RTL     Fetches  Walks  Past the words   Testbench
======  =======  =====  ===============  ==========
design  1,328    38     0                BENCH PASS
mutant  1,366    38     38               BENCH PASS
======  =======  =====  ===============  ==========

The mutant adds one fetch to each walk, of the first word past the record. The testbench passes
on it, and the checker fails it::

    make check-strip-fetch
    PASS strip fetches
    BENCH PASS
    strip fetch checker: 1328 code word fetches in 38 walks, 0 past the record's words

    make check-strip-fetch-fails
    failed as expected: strip fetches with the code word count never loaded: ERROR: tb/strip_fetch_checker.sv:69: 38 code word fetches past the record's words
    BENCH PASS
    strip fetch checker: 1366 code word fetches in 38 walks, 38 past the record's words

The first of the mutant run's messages in full::

    ERROR: tb/strip_fetch_checker.sv:58: code word 23 fetched in walk 1, whose record has 46 codes in 23 words

The checker takes the record's count from the decoder, so a wrong count in the decoder itself
passes it, and the testbench's hit checks cover that case. It runs with one seed and from ones
only, and not on a netlist.

Scores
------

=====  =============  ======  =====
Level  Draw           Before  After
=====  =============  ======  =====
tile   all, 30        27      28
tile   control, 20    16      17
top    all, 30        30      30
top    control, 20    18      18
=====  =============  ======  =====

Every remaining survivor but 97 is proved above, and 97 is caught by the strip fetch checker.
The tile level needs 26 and 14, the top the same. Reruns of both checks on the current RTL and
bench drew the same mutants and left the same survivors. The tile level caught 28 of 30 and 17
of 20, leaving 7, 12, 90, 100 and 107 (1,121 s), and the top 30 of 30 and 18 of 20, leaving 94
and 97 (1,159 s)::

    signoff run signoff/tiu_tile.toml -j 4 --only mutants --out build/mutant_trials/tile_mutants
    signoff run signoff/tiu.toml -j 4 --only mutants --out build/mutant_trials/top_mutants

Not checked
-----------

The proofs cover one tile with its neighbours as modelled above, or the scan return of one row,
and not the whole top. They start from zeros, the two ``_ones`` cases from ones, and they take a
clock gate to pass exactly the edges that its enable allows. The difference model treats a unit
register as reading its whole cone, which can only mark more outputs than really differ. Mutant
97 has no proof and no test in the sign-off testbench, only the strip fetch checker, and the
trace comparison covers the twelve bench runs with one seed. Mutant 12 is equivalent only
because all ten tiles carry it and ten is even. In one tile alone it would put a constant 1 on
``scan_out[5]``, which ``scan`` rejects. ``scan`` accepts chains of up to 5,744 flip-flops, and
a longer chain fails it. The tile's final netlist used above is the one of the last tile
sign-off run, since the tile layout is being rebuilt.
