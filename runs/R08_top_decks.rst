R08: decks of the assembled top
===============================

We ran ``signoff run signoff/cdm_top.toml --only decks`` on the assembled GDS of
run R05, with the partition as a black box whose own decks passed in R07.

::

    PASS  lvs          11 of 11 items passed, 1029 s
            note: black boxes, not checked inside: cdm_rx (passed in .../record-cdm_rx/report.json)

DRC had not finished when the session ended: four of the deck's six extra-rule
parts and its front, back and well parts had ended, two parts were still running
after 30 minutes. The finished parts found two violations of rule M3.d (Metal3
minimum area), 0.52 x 0.2 µm each, at (81.2, 2106.2) and (1908.0, 2106.2) µm:
where the top's wires meet spectra pins on the lower edge of ``u_rx0`` and
``u_rx1``. They stand in ``signoff/pending`` as ``cdm_top:drc``. The likely fix is
a larger pin shape or a patch at these pins; it has not been tried.
