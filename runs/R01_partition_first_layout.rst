R01: partition, first synthesis and layout
==========================================

The first synthesis of the whole partition gave 43,200 cells with 9,200 scan
flip-flops, 150% of the planned 29,000. We sized the outline from it as the plan
asks: standard cells with scan flops at 62% plus the four SRAMs and their 8 µm
keep-outs gave a core of 1.93 mm², well above the planned 1.3 mm².

The partition then went through placement, the clock tree and routing without a
DRC violation, and the sign-off's timing, layout and deck groups passed on it:

::

    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    figures: period_ns=7.692 setup_slack_ns=0.22687 hold_slack_ns=0.056915

The decision from this run was to recover area in the RTL before sizing the top
(run R02), because four partitions of 1.93 mm² give an L far over the 7 mm²
reserved. The function and logic groups were not run on this layout.
