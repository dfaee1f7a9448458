# HAND-OFF VIEWS AGAINST THE LAST RELEASE
# Each design's abstract must keep release 1.5's macro size, class, symmetry and FOREIGN, every pin's
# direction, use and shapes, and the south pin order. Only the obstructions may change. The release's
# abstracts are summarized once into views/<design>/vfe_abstract_1_5.txt, so the check needs no git
# history. By default the abstracts built by the views targets are read (build/<design>/views/vfe.lef).
# VIEW_RELEASE_FROM=committed reads the committed ones in views/<design> instead.
VIEW_RELEASE := 1_5
VIEW_RELEASE_COMMIT := 307bdb5
VIEW_RELEASE_DESIGNS := vfe vfe_eco vfe_metal vfe_1ghz vfe_compact vfe_lp
VIEW_RELEASE_FROM ?= build
VIEW_RELEASE_LOGS = build/views_release
VIEW_RELEASE_CASES = build/cases/views_release
abstract_summary = $(PYTHON_EXE) checks/views/abstract_summary.py
view_release_reference = views/$(1)/$(DESIGN)_abstract_$(VIEW_RELEASE).txt
view_release_lef = $(if $(filter committed,$(VIEW_RELEASE_FROM)),views/$(1),build/$(1)/views)/$(DESIGN).lef

.PHONY: check-views-release check-views-release-case views-release-reference

check-views-release:
	$(if $(filter build committed,$(VIEW_RELEASE_FROM)),,$(error VIEW_RELEASE_FROM must be build or committed))
	@mkdir -p $(VIEW_RELEASE_LOGS)
	@failed=; \
	$(foreach design,$(VIEW_RELEASE_DESIGNS), \
	    log=$(VIEW_RELEASE_LOGS)/$(design).log; \
	    if $(abstract_summary) compare $(call view_release_lef,$(design)) $(call view_release_reference,$(design)) > $$log 2>&1; \
	    then tail -n 1 $$log; else grep -m 20 '^MISS' $$log || tail -n 5 $$log; grep '^abstract ' $$log; failed="$$failed $(design)"; fi;) \
	test -z "$$failed" || { echo "check-views-release: FAIL for$$failed, logs in $(VIEW_RELEASE_LOGS)"; exit 1; }
	@echo "check-views-release: PASS, the $(VIEW_RELEASE_FROM) abstracts of $(words $(VIEW_RELEASE_DESIGNS)) designs keep release 1.5's size, pins and south pin order"

# FAILING CASES
# Copies of the committed vfe abstract, each with one planted change: ahb_haddr[0] moved 54 nm north,
# host_req_data[3] and [4] swapped on the south edge, the height changed and the obstructions removed.
# Each copy must fail for its own change and, where the change is a single one, for nothing else.
VIEW_RELEASE_CASE_LEF = views/vfe/$(DESIGN).lef
VIEW_RELEASE_CASE_REFERENCE = $(call view_release_reference,vfe)

check-views-release-case:
	@rm -rf $(VIEW_RELEASE_CASES) && mkdir -p $(VIEW_RELEASE_CASES)
	@sed 's/^        RECT  0 51.168 0.192 51.192 ;$$/        RECT  0 51.222 0.192 51.246 ;/' \
	    $(VIEW_RELEASE_CASE_LEF) > $(VIEW_RELEASE_CASES)/moved.lef
	@sed -e 's/^\(  PIN \|  END \)host_req_data\[3\]$$/\1host_req_data[X]/' -e 's/^\(  PIN \|  END \)host_req_data\[4\]$$/\1host_req_data[3]/' \
	    -e 's/^\(  PIN \|  END \)host_req_data\[X\]$$/\1host_req_data[4]/' $(VIEW_RELEASE_CASE_LEF) > $(VIEW_RELEASE_CASES)/swapped.lef
	@sed 's/^  SIZE 288.36 BY 144.18 ;$$/  SIZE 288.36 BY 150.12 ;/' $(VIEW_RELEASE_CASE_LEF) > $(VIEW_RELEASE_CASES)/size.lef
	@sed '/^  OBS$$/,/^  END$$/d' $(VIEW_RELEASE_CASE_LEF) > $(VIEW_RELEASE_CASES)/no_obstructions.lef
	@for case in moved swapped size no_obstructions; do \
	    ! cmp -s $(VIEW_RELEASE_CASE_LEF) $(VIEW_RELEASE_CASES)/$$case.lef || { echo "check-views-release-case: FAIL, the $$case copy was not changed"; exit 1; }; \
	    if $(abstract_summary) compare $(VIEW_RELEASE_CASES)/$$case.lef $(VIEW_RELEASE_CASE_REFERENCE) > $(VIEW_RELEASE_CASES)/$$case.log 2>&1; then \
	        echo "check-views-release-case: FAIL, the $$case copy passed"; exit 1; fi; \
	    grep '^MISS' $(VIEW_RELEASE_CASES)/$$case.log; done
	@for miss in 'shape ahb_haddr\[0\]: M4 0 51.168 0.192 51.192 of the reference is missing' \
	    'shape ahb_haddr\[0\]: M4 0 51.222 0.192 51.246 is not in the reference'; do \
	    grep -q "^MISS $$miss$$" $(VIEW_RELEASE_CASES)/moved.log || { echo "check-views-release-case: FAIL, no line MISS $$miss"; exit 1; }; done
	@test $$(grep -c '^MISS' $(VIEW_RELEASE_CASES)/moved.log) = 2 || { echo "check-views-release-case: FAIL, the moved pin gave other misses"; exit 1; }
	@for miss in 'position 134 holds host_req_data\[4\] where the reference has host_req_data\[3\]' \
	    'position 135 holds host_req_data\[3\] where the reference has host_req_data\[4\]'; do \
	    grep -q "^MISS south order: $$miss$$" $(VIEW_RELEASE_CASES)/swapped.log || { echo "check-views-release-case: FAIL, no line MISS south order: $$miss"; exit 1; }; done
	@grep -q '^MISS SIZE: 288.36 BY 150.12 where the reference has 288.36 BY 144.18$$' $(VIEW_RELEASE_CASES)/size.log \
	    || { echo "check-views-release-case: FAIL, the changed size was not found"; exit 1; }
	@test $$(grep -c '^MISS' $(VIEW_RELEASE_CASES)/size.log) = 1 || { echo "check-views-release-case: FAIL, the changed size gave other misses"; exit 1; }
	@grep -q '^MISS parse: .* has no OBS section$$' $(VIEW_RELEASE_CASES)/no_obstructions.log \
	    || { echo "check-views-release-case: FAIL, the missing obstructions were not found"; exit 1; }
	@echo "check-views-release-case: PASS, the moved pin, the swapped south pins, the changed size and the missing obstructions were found"

# REFERENCES
# Made once from release 1.5's abstracts and pin orders, read from its commit through git. Each summary
# is written only when the south edge of the abstract matches the release's pin order.
views-release-reference:
	@mkdir -p $(VIEW_RELEASE_LOGS)/reference
	@$(foreach design,$(VIEW_RELEASE_DESIGNS), \
	    lef=views/$(design)/$(DESIGN).lef; pins=views/$(design)/$(DESIGN)_south_pins.txt; work=$(VIEW_RELEASE_LOGS)/reference/$(design); \
	    git show $(VIEW_RELEASE_COMMIT):$$lef > $$work.lef && git show $(VIEW_RELEASE_COMMIT):$$pins > $$work.txt || exit 1; \
	    $(abstract_summary) summary $$work.lef --pins $$work.txt -o $(call view_release_reference,$(design)) \
	        --header "Abstract of $(design) at release 1.5 without its obstructions, for make check-views-release" \
	        --header "Made by make views-release-reference (checks/views/abstract_summary.py) from $$lef and $$pins" \
	        --header "of commit $(VIEW_RELEASE_COMMIT), LEF blob $$(git rev-parse $(VIEW_RELEASE_COMMIT):$$lef)" || exit 1;)
