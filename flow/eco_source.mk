BUILD ?= build
THREADS ?= 8

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src

eco_patches := rtl tb model cases
eco_inputs = $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*' | LC_ALL=C sort) \
	$(foreach part,$(eco_patches),eco/$(part).patch) eco/design.json flow/eco_source.mk

.PHONY: eco-source check-function-eco FORCE

eco-source: $(ECO_SRC) $(ECO_BUILD)/design.json

# release 1.1 sources, rebuilt only when an input's content changes
$(ECO_BUILD)/src.sha256: FORCE
	@mkdir -p $(@D)
	@(set -e; sha256sum $(eco_inputs); python3 --version) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# A patch must apply as written: no fuzz is allowed, and a failed hunk stops the
# build. The cases are written again from the patched model, and the copy takes
# only the files whose content changed, so the others keep their times.
$(ECO_SRC): $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_BUILD)/stage
	mkdir -p $(ECO_BUILD)/stage/tests
	rsync -r --exclude=__pycache__ rtl tb model $(ECO_BUILD)/stage/
	rsync -r --exclude=__pycache__ tests/cases $(ECO_BUILD)/stage/tests/
	for part in $(eco_patches); do \
		patch -d $(ECO_BUILD)/stage -p1 -F0 --forward --batch --no-backup-if-mismatch -r - < eco/$$part.patch \
			|| { echo "eco/$$part.patch does not apply"; exit 1; }; \
	done
	cd $(ECO_BUILD)/stage && PYTHONDONTWRITEBYTECODE=1 python3 model/tof_model.py
	cd $(ECO_BUILD)/stage && PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/gen_cases.py
	mkdir -p $@
	rsync -rc --delete $(ECO_BUILD)/stage/ $@/
	rm -rf $(ECO_BUILD)/stage
	touch $@

# the design file with the copy's paths, rewritten only when they change
$(ECO_BUILD)/design.json: FORCE
	@mkdir -p $(@D)
	@sed 's|build/eco/src|$(ECO_SRC)|g' eco/design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): written for $(ECO_SRC)"; fi

check-function-eco: eco-source
	signoff run signoff/tof_ranging_eco.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff-function-eco
