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
# Two make processes can ask for the copy at once, so it is made under a lock.
$(ECO1_BUILD)/source.stamp: FORCE
	mkdir -p $(ECO1_BUILD)
	exec 9> $(ECO1_BUILD)/source.lock; flock 9; \
	rm -rf $(ECO1_BUILD)/src.new && mkdir -p $(ECO1_BUILD)/src.new $(ECO1_SOURCE) && \
	cp -r --parents $(ECO1_COPIED) $(ECO1_BUILD)/src.new/ && \
	rm -rf $(ECO1_BUILD)/src.new/$(D48_CASES) && \
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO1_BUILD)/src.new < $$patch \
	    || { echo "patch $$patch does not apply"; exit 1; }; \
	done && \
	if find $(ECO1_BUILD)/src.new -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi && \
	rsync -r --checksum --delete $(ECO1_BUILD)/src.new/ $(ECO1_SOURCE)/ && \
	rm -rf $(ECO1_BUILD)/src.new
	$(call content_stamp,$(shell find $(ECO1_COPIED) -path $(D48_CASES) -prune -o -type f -print | sort) $(ECO1_PATCHES),)

# release 1.3: release 1.1's patched sources with the power-recovery patch,
# copied under build/ in the same way
LP_LEVEL := castlebar_lpm_lp
LP_DIR := eco/$(LP_LEVEL)
LP_BUILD := $(BUILD)/$(LP_LEVEL)
LP_SOURCE := $(LP_BUILD)/src
LP_PATCHES := $(LP_DIR)/rtl.patch

.PHONY: lp-source
lp-source: $(LP_BUILD)/source.stamp
$(LP_BUILD)/source.stamp: $(ECO1_BUILD)/source.stamp FORCE
	mkdir -p $(LP_BUILD)
	exec 9> $(LP_BUILD)/source.lock; flock 9; \
	rm -rf $(LP_BUILD)/src.new && mkdir -p $(LP_BUILD)/src.new $(LP_SOURCE) && \
	cp -r $(ECO1_SOURCE)/. $(LP_BUILD)/src.new/ && \
	for patch in $(LP_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LP_BUILD)/src.new < $$patch \
	    || { echo "patch $$patch does not apply"; exit 1; }; \
	done && \
	if find $(LP_BUILD)/src.new -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi && \
	rsync -r --checksum --delete $(LP_BUILD)/src.new/ $(LP_SOURCE)/ && \
	rm -rf $(LP_BUILD)/src.new
	$(call content_stamp,$(ECO1_BUILD)/source.stamp $(LP_PATCHES),)

# release 1.4: release 1.3's patched sources with 48 entries a tile, copied
# under build/ in the same way, with the bench's vectors for 48 entries in
# place of the 64-entry ones
D48_LEVEL := castlebar_lpm_48
D48_DIR := eco/$(D48_LEVEL)
D48_BUILD := $(BUILD)/$(D48_LEVEL)
D48_SOURCE := $(D48_BUILD)/src
D48_PATCHES := $(D48_DIR)/rtl.patch $(D48_DIR)/model.patch $(D48_DIR)/bench.patch
D48_CASES := tests/cases/entries_48

.PHONY: d48-source
d48-source: $(D48_BUILD)/source.stamp
$(D48_BUILD)/source.stamp: $(LP_BUILD)/source.stamp FORCE
	mkdir -p $(D48_BUILD)
	exec 9> $(D48_BUILD)/source.lock; flock 9; \
	rm -rf $(D48_BUILD)/src.new && mkdir -p $(D48_BUILD)/src.new $(D48_SOURCE) && \
	cp -r $(LP_SOURCE)/. $(D48_BUILD)/src.new/ && \
	for patch in $(D48_PATCHES); do \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(D48_BUILD)/src.new < $$patch \
	    || { echo "patch $$patch does not apply"; exit 1; }; \
	done && \
	if find $(D48_BUILD)/src.new -name '*.rej' -o -name '*.orig' | grep .; then exit 1; fi && \
	if test -d $(D48_CASES); then cp -r $(D48_CASES)/. $(D48_BUILD)/src.new/tests/cases/; fi && \
	rsync -r --checksum --delete $(D48_BUILD)/src.new/ $(D48_SOURCE)/ && \
	rm -rf $(D48_BUILD)/src.new
	$(call content_stamp,$(LP_BUILD)/source.stamp $(D48_PATCHES) $(shell find $(D48_CASES) -type f 2>/dev/null | sort),)

# the 48-entry vectors, written by the copy's patched generator; the check also
# runs it at 64 entries against release 1.1's cases, which the patch must leave as
# they are
.PHONY: d48-cases d48-cases-check
d48-cases: d48-source
	rm -rf $(D48_CASES)
	python3 $(D48_SOURCE)/model/make_cases.py --entries 48 --out $(D48_CASES)
	$(MAKE) --no-print-directory d48-source

d48-cases-check: d48-source
	scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	python3 $(D48_SOURCE)/model/make_cases.py --entries 48 --out $$scratch > /dev/null && \
	diff -r $(D48_CASES) $$scratch && echo "$(D48_CASES) matches its generator"
	python3 $(D48_SOURCE)/model/make_cases.py --check --out $(ECO1_SOURCE)/tests/cases

# release 1.0.1 rebuilt unchanged: layouts, netlists and views of both levels
# against the release's digests, which scripts/eco/release_digest.py wrote from
# the S02 build
.PHONY: release-check release-digest-test eco1-netlist-check eco1-netlist-test
release-check:
	mkdir -p $(ECO1_BUILD)
	python3 scripts/eco/release_digest.py --build $(BUILD) --list $(ECO1_DIR)/release_1.0.1.digest \
	  > $(ECO1_BUILD)/release_check.rpt; status=$$?; tail -1 $(ECO1_BUILD)/release_check.rpt; \
	  grep -v '^same' $(ECO1_BUILD)/release_check.rpt | head -20; exit $$status

release-digest-test:
	bash tests/release_digest/run.sh

# the ECO's footprint in the netlist: only eco1_* cells added, nothing removed
# or swapped, and exactly the 64 count registers' D pins moved to a new net
ECO1_CHANGED_PINS := u_counters.g_bank[[]?[]].history1_count[[]*[]]$$_DFF_P_/D
eco1-netlist-check:
	python3 scripts/eco/netlist_diff.py $(ECO1_FROZEN)/6_final.v $(ECO1_BUILD)/6_final.v --added 'eco1_*' \
	  --changed '$(ECO1_CHANGED_PINS)' --expect-changed 64 > $(ECO1_BUILD)/netlist_diff.rpt; \
	  status=$$?; cat $(ECO1_BUILD)/netlist_diff.rpt; exit $$status

eco1-netlist-test:
	bash tests/eco_netlist/run.sh

# picture of the area that the ECO changed, its cells highlighted
.PHONY: eco1-picture
ECO1_PICTURE := doc/images/castlebar_lpm_eco1_area.png
eco1-picture: $(ECO1_PICTURE)
$(ECO1_PICTURE): $(ECO1_BUILD)/final.def flow/scripts/eco1_picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO1_BUILD)/final.def IMAGE=$(abspath $(ECO1_BUILD))/eco1_area.png \
	  LEF_FILES="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeregfile_128x64.lef $(TILE_VIEWS)/lpm_tile.lef" \
	  openroad -no_init -gui flow/scripts/eco1_picture.tcl > $(ECO1_BUILD)/eco1_picture.log 2>&1 \
	  || { tail -5 $(ECO1_BUILD)/eco1_picture.log; exit 1; }
	grep '^eco1 cells' $(ECO1_BUILD)/eco1_picture.log
	convert $(ECO1_BUILD)/eco1_area.png -resize 900x -colors 64 -strip $@
