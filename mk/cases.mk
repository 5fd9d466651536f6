# CASES
# The reference model writes each level's cases: the four-line block's, the two-line
# derivative's, those of revisions 1 and 2, and those of purslane_snr_w256, which is revision 1
# with one wide SRAM a line, each with the two runs outside the sign-off lists. The unit tests
# hold the committed files to what these write.
.PHONY: cases cases-l2 cases-rev1 cases-rev2 cases-w256

cases:
	$(PYTHON) model/cases.py

cases-l2:
	$(PYTHON) model/cases.py --lines 2

cases-rev1:
	$(PYTHON) model/cases.py --revision 1

cases-rev2:
	$(PYTHON) model/cases.py --revision 2

cases-w256:
	$(PYTHON) model/cases.py --revision 1 --banks wide
