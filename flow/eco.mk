# ============================================================================
# eco.mk : released layouts for engineering changes
# ============================================================================

# A layout ECO starts from the routed database of a released commit. That
# commit is exported under the build folder and built there with its own
# Makefile, for example 'make release-layout RELEASE=d220c1b'. An ECO's
# sign-off configuration then names the release's final DEF in its [frozen]
# table, build/release/COMMIT/build/layout/LEVEL/final.def.
RELEASE      ?=
RELEASE_TREE := $(BUILD)/release/$(RELEASE)

.PHONY: release-tree FORCE

release-tree: $(RELEASE_TREE)/release.stamp

# The export is laid anew only for another commit, and keeps its own build
# folder, so that its stages restart where their inputs changed.
$(RELEASE_TREE)/release.stamp: FORCE
	@test -n "$(RELEASE)" || { echo "eco: name a release commit, RELEASE=COMMIT"; exit 1; }
	@commit=$$(git rev-parse --verify "$(RELEASE)^{commit}") || exit 1; \
	if [ "$$commit" = "$$(cat $@ 2>/dev/null)" ]; then exit 0; fi; \
	echo "eco: exporting $(RELEASE) to $(RELEASE_TREE)"; \
	mkdir -p $(RELEASE_TREE) && \
	find $(RELEASE_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} + && \
	git archive "$$commit" | tar -xf - -C $(RELEASE_TREE) && \
	echo $$commit >$@

# Any target of the release, for example release-layout. Its hand-off views
# name the release's commit.
release-%: release-tree
	$(MAKE) -C $(RELEASE_TREE) HANDOFF_COMMIT=$$(git rev-parse --short=12 $(RELEASE)) $*
