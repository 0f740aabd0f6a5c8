# release 1.1: the frozen sources with the ECO's patches, copied under build/
# The copy is made afresh each time and only changed files are replaced, so
# that unchanged files keep their dates.
ECO1 := castlebar_lpm_eco1
ECO1_DIR := eco/$(ECO1)
ECO1_BUILD := $(BUILD)/$(ECO1)
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/bench.patch $(ECO1_DIR)/model.patch $(ECO1_DIR)/vectors.patch
ECO1_COPIED := rtl tb model tests/cases

.PHONY: eco1-source
eco1-source: $(ECO1_BUILD)/source.stamp
$(ECO1_BUILD)/source.stamp: FORCE
	rm -rf $(ECO1_BUILD)/src.new
	mkdir -p $(ECO1_BUILD)/src.new $(ECO1_SOURCE)
	cp -r --parents $(ECO1_COPIED) $(ECO1_BUILD)/src.new/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO1_BUILD)/src.new < $$patch \
	    || { echo "patch $$patch does not apply"; exit 1; }; \
	done
	find $(ECO1_BUILD)/src.new -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	rsync -r --checksum --delete $(ECO1_BUILD)/src.new/ $(ECO1_SOURCE)/
	rm -rf $(ECO1_BUILD)/src.new
	$(call content_stamp,$(shell find $(ECO1_COPIED) -type f | sort) $(ECO1_PATCHES),)
