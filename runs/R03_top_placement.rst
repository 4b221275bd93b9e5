R03: top placement and the partition abstract
=============================================

The first top placement used the R01 partitions (1,846 x 1,058 µm), so the L came
to 9.47 mm². Placed setup slack was +0.30 ns after repair (-1.43 ns before, in
the estimator's power stage). Two causes of congestion were found at global
route:

- The partition abstract blocked TopMetal1 over the whole partition, which the
  plan needs open between the supply strap pairs. With it, global route
  overflowed on 2,766 tracks; with the partition's exact TopMetal1 shapes, 174.
  The abstract now blocks Metal1 to Metal5 whole and keeps TopMetal1's exact
  shapes.
- At a placement density of 0.62 the top's logic spread along the margins and
  took the partitions' bus tracks (6,801 tracks of overflow). At 0.80 it stays in
  the elbow (174). A 60 µm top margin did worse than 40 µm (316 against 174).

Clock: the stock tree brought the four partitions' clock pins within 0.15 ns of
each other, but the partition's own tree spans 1.47 to 2.39 ns, so the skew
over all registers of the four partitions and the top is about 1.2 ns against the
specification's 0.7 ns. This is not yet measured by the flat script and is open.
