# Router logs for the router watch

Router progress tables in the form that nextpnr-ecp5 0.11 prints, for `flow/pnr_watch_test.sh`. They are written for the test, not taken from a run: the iteration, remaining-arc and time columns of `congested.log` and `converging.log` follow seeds 3 and 1 of the release 1.1 netlist (`runs/release-1.1.md`), and the rip-up and delta columns are filled in by hand.

| File | Router | The watch must |
|---|---|---|
| `congested.log` | remaining arcs flat at about 228,500 from 263 s of routing on | stop it (replay exits 0) at 1,178 s |
| `converging.log` | remaining arcs fall to 0, the run completes | let it finish (replay exits 1) |
| `unparsed.log` | a progress line with a malformed column | fail on the line (replay exits 2) |
