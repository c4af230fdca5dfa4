Twentieth top run: the signature SRAM out of the band
=====================================================

The nineteenth run's global route did not converge in the band's stretch east of the pin groups, where the signature SRAM took the band's lower quarter under the combiner's nets (runs/biya_adsb_route19.rst). The twentieth run moves the signature SRAM into the east region at the band's height, east of the gap supply column and beside the pass sequencer (``flow/biya_adsb/macro_place.tcl``), so that the band keeps its full height of 468.72 um from the channel to the east region. The estimate's fence, which stood above the SRAM's west end, now stands between the north and south lanes, east of the merge fence (``flow/biya_adsb/hub_fences.tcl``), and lane 3 takes the other lanes' width of 560 um. Both layouts below were judged with a short global route of the placement (``make grt-biya_adsb TOP_GRT_STAGE=3_place TOP_GRT_ITERATIONS=3``), which writes no database.

Placement trials
----------------

Both trials were built from synthesis with the RTL of commit bd7a9c6 and the partition's placement-stage views of run I (``make abstract-beam_quad``), on 4 threads.

In trial 20a the estimate's fence followed the SRAM into the east region. Its 416 bits of lane sums (``estimate_sum``) then crossed the whole band, and the short global route left 36,062 overflows, most of them at x = 2,000 to 2,500 um, where 824 nets crossed on Metal3 against 558 usable tracks. Trial 20b puts the estimate between the lanes::

    Trial 20b, 3 extra iterations on the placement
    Metal2  223   Metal3  1,308   Metal4  84   Metal5  1,268   Total  2,883

    Band crossings (nets on Metal3 and Metal5 against usable tracks)
    x (um)     Metal3        Metal5        20a Metal3   20a Metal5
     1499     629 / 558     873 / 948     575          815
     1899     438 / 558     534 / 948     670          926
     2299     447 / 558     444 / 948     824          1,018
     2699     237 / 558     288 / 948     618          945

What overflow remains lies at the channel line, x = 1,250 to 1,750 um across the band, where the four pin groups meet. The combiner, which is not fenced, is placed between x = 1,242 and 2,718 um (tenth to ninetieth percentile of its 11,798 cells).

Trial 20b was taken into the tree stage and stopped during the tree's timing repair, after about 45 minutes at -0.515 ns on 2,562 endpoints (from -4.952 ns at its start), because the RTL of this commit's mends was ready. Its RTL is older than the run's, and its partition views were those of the placement, so no timing figure of it is carried over. Its partition-clock step reported the top's registers about 11.9 ns from the clock pin on average, against 4.07 ns on the eleventh run. The run with the routed views reads 4.139 ns at the same step, so the placement-stage views are the likely cause, which was not traced further.

Run with the mended RTL
-----------------------

The run proper starts from synthesis at commit aeb972a, with every RTL mend of the specification's current rules and the partition's routed views of run I (``make top-views``, ``make place-biya_adsb NUM_CORES=8``, ``make check-biya_adsb``, ``make cts-biya_adsb NUM_CORES=8``).

The flow's synthesis reads 49,650 cells (the nineteenth run's read 48,938), and sign-off's size check counts 46,272 of the top's own with buffers and ties aside (``--only lock,design,size``). ``make check-biya_adsb`` passes on the placed database. Global placement took 7 minutes 36 seconds and the tree stage 25 minutes on 8 threads.

The tree stage found the top's registers at 4.139 ns and gave each partition's clock pin 4 to 6 delay buffers towards a target of 2.631 ns. Its timing repair started from -5.173 ns on 1,155 endpoints and ended on the flow's estimates at::

    final |  6 removed | 1,033 resized | 111 inserted | WNS +0.072 ns   (setup, 0.2 ns margin asked)
    final |  666 hold buffers                          | hold +0.050 ns

Run 19b's tree had ended at -0.069 ns with 777 hold buffers.

Global route
------------

The run's global route (``make eco-biya_adsb NUM_CORES=8``) still had overflow after its first 30 extra iterations, about 35 minutes in, and went on into its rounds that drop clock nets' non-default rules. It had not ended when this record was written. A short global route of the tree database in a session of its own (``make grt-biya_adsb TOP_GRT_ITERATIONS=3 NUM_CORES=4``, 17 minutes 33 seconds) compares with the same probe of run 19b::

    Total overflow        run 19b 110,690      twentieth run 25,948
    Metal2 4,308   Metal3 13,891   Metal4 2,075   Metal5 5,541   TopMetal1 133

    Band crossings of the tree database (Metal3 and Metal5 against usable tracks)
    x (um)   1499         1699         2299         2699
    Metal3   658 / 558    760 / 558    728 / 558    609 / 558
    Metal5   866 / 948    960 / 948    955 / 948    889 / 948

Binned in 250 um squares, the largest shares lie at the channel line (x = 1,500 to 1,750 um, across the band and into the partitions' edges, 4,189 in all) and at x = 2,250 to 2,500 um (4,076), where the combiner stands. The tree and the repair add the difference to the placement's figure of 2,883. Metal3 is over its tracks along the whole band from x = 1,300 to 2,700 um, and Metal5 is near its tracks. The placed picture (``runs/biya_adsb_place20.png``, ``make image-biya_adsb`` with the partition's abstract) shows why: the hub's cells fill the band from about x = 900 um to the partitions' east edge, while the band's west 800 um holds only the sample pipeline's scattered cells and the east region's strip above the signature SRAM is half used. Neither the estimate's place at the channel line nor the combiner's spread into those areas has been tried yet.

Not run on this database: detailed route, the ECO rounds, sign-off, the exit criteria and the project's layout checks.
