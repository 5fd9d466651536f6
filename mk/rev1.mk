# REVISION 1
# Revision 1 is the released four-line layout changed in metal only. Its RTL and bench are a copy
# of the released ones with the patches of eco/rev1 applied in name order, under build/rev1/src;
# the released files stay as they are, so revision 0 rebuilds byte-equal.
.PHONY: rev1-src

REV1 := build/rev1
REV1_SRC := $(REV1)/src
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_COPIED := $(shell find rtl tb -type f | sort)

rev1-src: $(REV1_SRC)/patched

$(REV1_SRC)/patched: $(REV1_PATCHES) $(REV1_COPIED) mk/rev1.mk
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl tb $(REV1_SRC)/
	for patch in $(REV1_PATCHES); do \
	    patch -s -p1 -d $(REV1_SRC) --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# The copy's files come from the rule above.
$(addprefix $(REV1_SRC)/,$(REV1_COPIED)): $(REV1_SRC)/patched ;
