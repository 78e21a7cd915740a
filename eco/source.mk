# Sources of the second revision: a copy of the frozen tree with eco/*.patch applied

ECO_SOURCE := $(CURDIR)/build/eco/src
ECO_COPIED := rtl tb models constraints designs tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# the copy is redone when a patch or any copied file changes
ECO_SOURCE_HASH := $(call stage_hash,$(shell find $(ECO_COPIED) -type f) $(ECO_PATCHES),)
ECO_SOURCE_STAMP := $(dir $(ECO_SOURCE))stamps/source-$(ECO_SOURCE_HASH)

.PHONY: eco-source
eco-source: $(ECO_SOURCE_STAMP)

# Every patch is made against the frozen files, so a hunk that needs fuzz
# fails too, as does one that is already applied.
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE) $(dir $(ECO_SOURCE))stamps/source-*
	mkdir -p $(ECO_SOURCE) $(@D)
	cp -R $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
