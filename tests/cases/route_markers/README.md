Cases of the route marker check (`check_route_markers` in `flow/lib/checks.tcl`),
written for it in the detailed router's report format: `bad_drc.rpt` holds two
markers, `clean_drc.rpt` none. `make check-route-markers-bad` passes only when
the check fails on the first case and on a missing report, and passes on the
second.
