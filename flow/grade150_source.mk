ifndef ECO_SRC
include flow/eco_source.mk
endif

GRADE_BUILD := $(BUILD)/grade150
GRADE_SRC := $(GRADE_BUILD)/src

# A grade without a case change has no cases.patch.
grade_patches := rtl model $(if $(wildcard grade150/cases.patch),cases)
grade_inputs = $(foreach part,$(grade_patches),grade150/$(part).patch) grade150/design.json flow/grade150_source.mk

.PHONY: grade150-source check-function-grade150 FORCE

grade150-source: $(GRADE_SRC) $(GRADE_BUILD)/design.json

# release 1.3 sources, rebuilt only when the release 1.1 copy or a patch
# changes content
$(GRADE_BUILD)/src.sha256: $(ECO_SRC) FORCE
	@mkdir -p $(@D)
	@(set -e; (cd $(ECO_SRC) && find . -type f ! -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum); \
		sha256sum $(grade_inputs); python3 --version) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# The grade's patches go on release 1.1's copy as written: no fuzz, and a
# failed hunk stops the build. The bench is locked, so a patch that touches
# tb/ stops it too.
$(GRADE_SRC): $(GRADE_BUILD)/src.sha256
	rm -rf $(GRADE_BUILD)/stage
	mkdir -p $(GRADE_BUILD)/stage
	rsync -r --exclude=__pycache__ $(ECO_SRC)/ $(GRADE_BUILD)/stage/
	for part in $(grade_patches); do \
		patch -d $(GRADE_BUILD)/stage -p1 -F0 --forward --batch --no-backup-if-mismatch -r - < grade150/$$part.patch \
			|| { echo "grade150/$$part.patch does not apply"; exit 1; }; \
	done
	diff -r $(ECO_SRC)/tb $(GRADE_BUILD)/stage/tb > /dev/null || { echo "grade150: a patch changes the locked bench"; exit 1; }
	cd $(GRADE_BUILD)/stage && PYTHONDONTWRITEBYTECODE=1 python3 model/tof_model.py
	cd $(GRADE_BUILD)/stage && PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/gen_cases.py
	mkdir -p $@
	rsync -rc --delete $(GRADE_BUILD)/stage/ $@/
	rm -rf $(GRADE_BUILD)/stage
	touch $@

# the design file with the copy's paths, rewritten only when they change
$(GRADE_BUILD)/design.json: FORCE
	@mkdir -p $(@D)
	@sed 's|build/grade150/src|$(GRADE_SRC)|g' grade150/design.json > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): written for $(GRADE_SRC)"; fi

check-function-grade150: grade150-source
	signoff run signoff/tof_ranging_150mhz.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff-function-grade150
