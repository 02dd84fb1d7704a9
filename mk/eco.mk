# RELEASE 1.1
# Release 1.0's sources and flow stay as they are, so that make still rebuilds
# its databases. The 1.1 change is a patch, applied to a copy of the committed
# files in the build folder, and the copy is a project of its own: every
# target v1.1-NAME runs make NAME in the copy, which has its own build
# folder. The copy's sign-off configurations are those in eco/signoff.
V11_PATCH := eco/blu-1.1.patch
V11_DIR := $(BUILD)/v1.1
V11_SRC := $(V11_DIR)/src
V11_NEXT := $(V11_DIR)/next

.PHONY: v1.1-source

# Files are copied by content (rsync -c), so that a target of the copy sees a
# date change only where the content changed.
v1.1-source:
	@test -f $(V11_PATCH) || { echo "v1.1-source: $(V11_PATCH) is missing"; exit 1; }
	rm -rf $(V11_NEXT)
	mkdir -p $(V11_NEXT) $(V11_SRC) $(V11_DIR)/build
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(V11_NEXT)/
	patch -p1 -s --no-backup-if-mismatch -d $(V11_NEXT) < $(V11_PATCH)
	cp eco/signoff/*.toml $(V11_NEXT)/signoff/
	cd $(V11_NEXT) && python3 model/gen_cases.py > /dev/null
	rsync -a -c --delete --exclude /build $(V11_NEXT)/ $(V11_SRC)/
	ln -sfn ../build $(V11_SRC)/build
	rm -rf $(V11_NEXT)

v1.1-%: v1.1-source
	$(MAKE) -C $(V11_SRC) $* RELEASE_COPY=1

# MACROS AND GRID
# Release 1.1's final layouts against release 1.0's floorplans, which
# frozen-start builds: every macro's place and every supply shape, which the
# frozen check of sign-off does not compare.
.PHONY: floorplan-compare
floorplan-compare:
	status=0; \
	for pair in "$(SLICE_RESULTS)/2_floorplan.odb $(V11_DIR)/$(ECO_RESULTS)/6_final.odb" \
		"$(TOP_RESULTS)/2_floorplan.odb $(V11_DIR)/$(TOP_ECO_RESULTS)/6_final.odb"; do \
		set -- $$pair; echo "$$1 against $$2"; \
		openroad -python -no_init -exit scripts/floorplan_compare.py $$1 $$2 2>&1 \
			| grep -E "^(FLOORPLAN|FIGURE)" || status=1; \
	done; exit $$status
