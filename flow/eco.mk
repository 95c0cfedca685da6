# ============================================================================
# eco.mk : engineering change applied to a copy of the project
# ============================================================================

# The frozen design's sources and scripts stay as they are. A change after
# the freeze is a patch in eco/NAME, which is applied to a copy of the
# project under the build folder. The copy builds and signs off with the same
# Makefile, called there with ECO left empty, and its sign-off compares each
# level with the frozen design's own layout, which this tree builds.
ECO_ROOT := $(BUILD)/eco/$(ECO)
ECO_TREE := $(ECO_ROOT)/tree
ECO_DIR  := eco/$(ECO)

.PHONY: eco-tree FORCE

eco-tree: $(ECO_TREE)/eco.stamp

# The copy is laid anew only when a file of the project differs in content,
# and keeps its own build folder, so that its stages restart where their
# inputs changed.
project_hash = find . -path ./build -prune -o -path ./.git -prune -o -type f -print0 \
               | sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1

$(ECO_TREE)/eco.stamp: FORCE
	@hash=$$($(project_hash)) || exit 1; \
	if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then exit 0; fi; \
	echo "eco: laying $(ECO_TREE) with $(ECO_DIR)"; \
	mkdir -p $(ECO_TREE) && \
	find $(ECO_TREE) -mindepth 1 -maxdepth 1 ! -name build ! -name frozen -exec rm -rf {} + && \
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_TREE) && \
	patch -p1 -s -d $(ECO_TREE) <$(ECO_DIR)/change.patch && \
	cp $(ECO_DIR)/*.toml $(ECO_DIR)/pending $(ECO_TREE)/signoff/ && \
	cp $(ECO_DIR)/signoff.csv $(ECO_TREE)/runs/signoff.csv && \
	ln -sfn $(abspath $(BUILD)) $(ECO_TREE)/frozen && \
	echo $$hash >$@

# Any target of the copy, for example eco-layout or eco-signoff-ocalyn_cse.
# The copy holds no repository, so its hand-off views name this tree's
# commit and the change.
eco-%: eco-tree
	$(MAKE) -C $(ECO_TREE) ECO= HANDOFF_COMMIT=$(HANDOFF_COMMIT)+$(ECO) $*
