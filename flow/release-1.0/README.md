# Release 1.0 top ECO stages

The top's layout of release 1.0 (top_r13_close) was made by six ECO stages on top_r06_route's routed
database: eco, eco_vt, eco_swap, eco_rewire, eco_port and eco_close, with the endpoint tools in
`tools/`. The rebuilt flow no longer needs them, and neither this tree's Makefile nor CI runs them.
They are kept here as they were at commit d582c8a, the release's sign-off configuration, whose
Makefile runs them (targets `upp_top-eco` to `upp_top-eco-close`) with the paths `flow/upp_top/` and
`tools/`. Their runs are recorded in runs/ (runs/README.rst, "The top's ECO stages").
