# ECO SOURCES
# Each ECO's patches in eco/NAME apply, in name order, to a copy of the previous revision's sources: the base's
# files for eco1, eco1's copy for eco2. The base files stay as they are, so the base still rebuilds from them.
ECO_TREES = rtl macros model tb doc constraints
ECO_BASE_FILES = design.json $(shell find $(ECO_TREES) -type f 2>/dev/null)

build/eco1/src/.done: $(ECO_BASE_FILES) $(wildcard eco/eco1/*.patch)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r design.json $(ECO_TREES) $(@D)/
	$(call eco_patch,eco1)

build/eco2/src/.done: build/eco1/src/.done $(wildcard eco/eco2/*.patch)
	rm -rf $(@D) && mkdir -p $(@D)
	cd build/eco1/src && cp -r design.json $(ECO_TREES) ../../eco2/src/
	$(call eco_patch,eco2)

# build/NAME/design.json names the copy's files, so that signoff reads them from the project's root.
define eco_patch
	for patch in $(sort $(wildcard eco/$(1)/*.patch)); do patch -s -p1 -d build/$(1)/src < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' build/$(1)/src/design.json build/$(1)/src build/$(1)/design.json
	touch $@
endef

.PHONY: eco-src
eco-src: build/eco1/src/.done build/eco2/src/.done
