Runs
====

``runs.csv`` holds one row per run that reached a stage: the stage, worst
setup slack (WNS) and total negative slack (TNS) at the slow corner, worst
hold slack at the fast corner, global-route overflow, DRC count and the
standard-cell area. A field that the run did not measure is empty. Each run
that decided something has a short record here, failed ones included.
Pictures are under ``images/``.

RTL freeze is at commit ``9817781``. The first full pass at the frozen
outline (variant ``c``) was built from the RTL of ``83abc0f`` and reached
global routing. Variant ``i`` is the frozen RTL on the column floorplan; it
reached a GDS with a detailed route bounded at five iterations, and the
full sign-off run ``signoff_full_i`` judged it. ``signoff.csv`` holds that
run's main figures, written by the sign-off command's ``--record``.
Variant ``j`` carries the RTL changes that the placed timing report asked
for and reached global routing. Variant ``k`` is the same RTL with the macro
edges on the router's grid, a placement density of 0.50 and the own clock
tree with gate copies (``clock_tree.rst``, ``global_routing.rst``). Report excerpts from the own checks are under
``reports/``.

======================================  ==============================================
record                                  subject
======================================  ==============================================
``first_synthesis.rst``                 cell counts per unit, tap count
``logic_sta.rst``                       timing without wires
``bench.rst``                           testbench runs, coverage and mutants
``placement_trial.rst``                 global placement at the plan's outline
``dfe_area.rst``                        equalizer area without change of function
``fourstate.rst``                       four-state simulation after reset
``scan.rst``                            scan shift simulation
``crossings.rst``, ``clocks.rst``       crossing and clock reports, first runs
``placement_frozen.rst``                placement at the frozen outline
``clock_tree.rst``                      clock tree settings and figures
``ola_pipeline.rst``                    weighting and overlap-add pipelining
``dfe_pipeline.rst``                    equalizer pipelining trial, not taken
``global_routing.rst``                  global routing: row floorplans, then columns
``detailed_routing.rst``                detailed routing of the column floorplan
``gate_level.rst``                      gate-level bench and netlist checks before routing
``signoff_full.rst``                    the full sign-off run on the routed layout
``placed_timing.rst``                   placed timing at ss: RTL changes and full repair
``views.rst``                           hand-off views and their check against flat timing
``eco_r.rst``                           the ECO rounds on variant r and their sign-off runs
``signoff_r_eco4_rec.rst``              the recorded sign-off run of the previous RTL's final layout
``port_defects.rst``                    defects at the ports, the clock model and the SRAM pins; variant ``s``
``map_update_defects.rst``              map port, update order and update cycle count; variant ``u``
``reports/signoff_s_part.txt``          partial sign-off of variant ``s`` before any ECO round
======================================  ==============================================
