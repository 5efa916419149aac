r23: one make signoff of 8aaff75's flow into an empty build folder
==================================================================

One ``make signoff`` in a clean clone of a6e46c0 (``/work/r23``), whose flow, constraints and
sign-off configuration are 8aaff75's, into an empty build folder (``/var/cache/upp_r23``, linked as
``build``), started at 06:28 UTC on 2026-12-31. Its aim: rebuild both levels from nothing with the
committed flow, since r22's layouts came from a folder begun as r21's and did not outlast their
machine. By r20's stage times it needs about 8 hours, longer than the session.

Result
------

The run had not ended when this record was first committed.
