# RELEASED DATABASES
# The mainline source is release 1.1's, with the rail test as ordinary RTL, and its layout is the
# 1.1 GHz grade. Releases 1.0 and 1.1 are rebuilt from their own commits: release 1.1's commit
# holds release 1.0's source with the rail change as eco/rail.patch, rebuilds release 1.0's
# database from it, holds that to release 1.0's sums (make release-sums) and runs the rail ECO
# stage on it. The rebuild goes into a clone of that commit under RELEASES_BUILD, whose own build
# folder holds both databases. A release commit's tb/ is release 1.0's, so its clone sits where no
# locked limits are beside it.
RELEASES_BUILD ?= build/releases
RELEASE_1_1_COMMIT := fea95c8ea2db06c214712594aaf7ad45911c6614
RELEASE_1_1 := $(RELEASES_BUILD)/1.1
RELEASE_THREADS ?= $(FLOW_THREADS)

.PHONY: release-clone release-rebuild

$(RELEASE_1_1)/.git/HEAD:
	rm -rf $(RELEASE_1_1)
	mkdir -p $(RELEASES_BUILD)
	git clone -q --no-checkout . $(RELEASE_1_1)
	git -C $(RELEASE_1_1) checkout -q $(RELEASE_1_1_COMMIT)

release-clone: $(RELEASE_1_1)/.git/HEAD
	test "$$(git -C $(RELEASE_1_1) rev-parse HEAD)" = $(RELEASE_1_1_COMMIT)
	test -z "$$(git -C $(RELEASE_1_1) status --porcelain --untracked-files=no)"

# Release 1.0's DEF and GDS against its sums, then release 1.1's views against views/rail of this
# checkout, the text views byte for byte and the binary ones by their sums.
release-rebuild: release-clone
	$(MAKE) -C $(RELEASE_1_1) --no-print-directory FLOW_THREADS=$(RELEASE_THREADS) release-sums eco-views-commit
	cd $(RELEASE_1_1) && sha256sum -c eco/release_1_0.sha256
	diff -r $(RELEASE_1_1)/views/rail views/rail
	@echo "RELEASES PASS: release 1.0's database and release 1.1's views rebuilt to their sums"
