Nineteenth top run: this RTL from synthesis (in progress)
========================================================

The nineteenth run builds the top from synthesis with the RTL of commit 7eb400f (the AHB and reset mends, the scheduler's message, dispatch and false-start rules, the combiner's zero-signature rule) and partition run H's routed views (``make top-views``, then ``make eco-biya_adsb NUM_CORES=8``). The flow is that of the eighteenth run, with the middle partitions rounded toward the west ones, so its plain channels are 39.84 um.

So far
------

The flow's synthesis reads 48,938 cells with buffers (the eighteenth run's read 48,429). ``make check-biya_adsb`` passes on the placed database, channels and keep-out included. A trial placement of the same RTL with the partition's placement-stage views, before any timing repair, had its worst setup paths from ``rst_n`` through the clock gates' force term (-3.65 ns) and from the scheduler's ``bits_entry`` into the bit store (-3.32 ns), both through chains of the smallest buffers that placement's design repair inserts.

The tree stage's timing repair took the worst setup slack from -9.96 ns (4,800 endpoints, the clock gates' scan enables) to -0.098 ns on 84 endpoints (scan data pins in the hub's lanes, -0.3 ns in all), on the flow's estimates with a margin of 0.2 ns, and inserted 1,654 hold buffers for 1,283 endpoints, after which hold is met with +0.050 ns. Global route had started when this record was written. Routing, the ECO rounds and sign-off have not run.
