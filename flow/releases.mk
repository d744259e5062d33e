# Earlier releases, each rebuilt from its own commit
#
# make release-1.0 or make release-1.1 clones this repository at the release's commit into
# RELEASE_DIR/maewo_ocr-VERSION (by default beside this checkout, so that the locked files are
# where sign-off looks for them), links its build folder to RELEASE_BUILD/VERSION, and runs the
# release target of that commit there: the whole flow from synthesis, the sign-off command with the
# release bars, and the project's own checks of the layout. Release 1.1 rebuilds release 1.0
# first, since its ECO starts from the final layout of 1.0.
#
# The lock check of such a run compares the old commit with today's locked files. Those now hold
# the testbench of release 1.1, which release 1.0 and the commit of release 1.1 (with its testbench
# changes still in a patch) do not have in tb/, so that check fails there while every other check
# judges the old layout as it did at its release.

RELEASE_DIR ?= ..
RELEASE_BUILD ?= /var/cache/maewo/releases
RELEASE_COMMIT_1.0 := a3c094d
RELEASE_COMMIT_1.1 := 82672ef
RELEASE_TARGET_1.0 := signoff-release
RELEASE_TARGET_1.1 := eco-signoff-release

release-1.0 release-1.1: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "no release $*"; exit 1; }
	rm -rf $(RELEASE_DIR)/maewo_ocr-$* $(RELEASE_BUILD)/$*
	git clone -q --no-checkout $(CURDIR) $(RELEASE_DIR)/maewo_ocr-$*
	git -C $(RELEASE_DIR)/maewo_ocr-$* checkout -q $(RELEASE_COMMIT_$*)
	mkdir -p $(RELEASE_BUILD)/$*
	ln -s $(RELEASE_BUILD)/$* $(RELEASE_DIR)/maewo_ocr-$*/build
	$(MAKE) -C $(RELEASE_DIR)/maewo_ocr-$* $(RELEASE_TARGET_$*) THREADS=$(THREADS)

.PHONY: release-1.0 release-1.1
