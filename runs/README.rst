Runs
====

``runs.csv`` holds one row per run that reached a stage: the stage, worst
setup slack (WNS) and total negative slack (TNS) at the slow corner, worst
hold slack at the fast corner, global-route overflow, DRC count and the
standard-cell area. A field that the run did not measure is empty. Each run
that decided something has a short record here, failed ones included.
Pictures are under ``images/``.
