# REVISION 2
# Revision 2 is the four-line block laid out again with a clock gate for each SRAM macro. Its RTL
# and bench are revision 1's patched copy with the patches of eco/rev2 applied in name order,
# under build/rev2/src; the released files and revision 1's copy stay as they are, so every
# released level rebuilds byte-equal. Its layout is the flow's, at LEVEL=purslane_snr_rev2.
.PHONY: rev2-src

REV2_SRC := build/rev2/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))

rev2-src: $(REV2_SRC)/patched

$(REV2_SRC)/patched: $(REV1_SRC)/patched $(REV2_PATCHES) mk/rev2.mk
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(REV1_SRC)/rtl $(REV1_SRC)/tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	    patch -s -p1 -d $(REV2_SRC) --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@
	find $(REV2_SRC) -type f -exec touch -r $@ {} +

# The copy's files come from the rule above, which gives them the marker's time.
$(addprefix $(REV2_SRC)/,$(REV1_COPIED)): $(REV2_SRC)/patched ;
