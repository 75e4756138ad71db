=========================================================
Run 019: from an empty build folder, stopped in the second ECO stage
=========================================================

One ``make signoff`` in a fresh clone with an empty build folder and
``THREADS=8``, started at commit ff7fd15 at 11:36 UTC. The clone was
brought to commit ce3eaa1 before the top's first ECO stage began, and to
f2f3ca6 during it; the first changes only the ECO stages' scripts and the
second only procedures that the first ECO stage does not call. The run is a
record of progress, not a release run.

- Lane: flow, views and hand-off, signoff_lane (release), bench, loop
  latency, four-state reset, scan_lane and final_lane passed.
- Top: synthesis 12:15, placement 12:27, tree and clock repair 12:41,
  global route 13:34, detailed route 14:59 with 0 markers, first ECO stage
  (full reroute) 16:31 with 0 markers.
- The second ECO stage stopped with signal 11 in its lane-input listing,
  after the port registers step: the listing read each pin's setup slack
  between reading path ends, and a property that starts a timing search
  frees the timer's path ends. Commit 7bfa0b5 reads every path end first.
- With that commit, the second ECO stage run alone on this run's
  first-stage database (same clone, 8 threads) listed the lane inputs and
  put 317 BUFx2 beside their drivers (x = 87.9 to 88.3 um, east of the
  lanes); u_lane2/lane_data[26] read +19.7 ps with a driver stage of
  78.0 ps and took 6 buffers; the setup slack of the listed inputs was
  224 ps and more, so the setup bound cut none. The stage was not followed
  to its route.

Not run: the rest of the second ECO stage, the trim stage, the final
stage, the top's own checks and its sign-off.
