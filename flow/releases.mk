# Earlier releases, each rebuilt from its own commit
#
# make release-1.0, release-1.1, release-2.0 or release-3.0 clones this repository at the release's
# commit into RELEASE_DIR/maewo_ocr-VERSION (by default beside this checkout, so that the locked
# files are where sign-off looks for them), links its build folder to RELEASE_BUILD/VERSION, and runs the
# release target of that commit there: the whole flow from synthesis, the sign-off command with the
# release bars, and the project's own checks of the layout. Release 1.1 rebuilds release 1.0
# first, since its ECO starts from the final layout of 1.0.
#
# Each release is built at the thread count that built it, since the layout repeats exactly only
# at a fixed count. The lock check of such a run compares the old commit with today's locked files.
# Those held the testbench from release 1.1 until release 2.0 and hold only the limits now, so the
# lock check of release 1.0 and 1.1 judges other files than it did at their release. The limits of
# a level added since a release (maewo_ocr14's, for every release up to 3.0) are copied into its
# clone from this checkout, so that the lock check compares every release's own limits of
# maewo_ocr and the rest of its verdict stands as at its release. The copies are printed.

RELEASE_DIR ?= ..
RELEASE_BUILD ?= /var/cache/maewo/releases
RELEASE_COMMIT_1.0 := a3c094d
RELEASE_COMMIT_1.1 := 82672ef
RELEASE_COMMIT_2.0 := 2d51ec2
RELEASE_COMMIT_3.0 := 5e44887
RELEASE_TARGET_1.0 := signoff-release
RELEASE_TARGET_1.1 := eco-signoff-release
RELEASE_TARGET_2.0 := signoff-release
RELEASE_TARGET_3.0 := signoff-release
RELEASE_THREADS_1.0 := 8
RELEASE_THREADS_1.1 := 8
RELEASE_THREADS_2.0 := 6
RELEASE_THREADS_3.0 := 6

release-1.0 release-1.1 release-2.0 release-3.0: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "no release $*"; exit 1; }
	rm -rf $(RELEASE_DIR)/maewo_ocr-$* $(RELEASE_BUILD)/$*
	git clone -q --no-checkout $(CURDIR) $(RELEASE_DIR)/maewo_ocr-$*
	git -C $(RELEASE_DIR)/maewo_ocr-$* checkout -q $(RELEASE_COMMIT_$*)
	@for file in $(wildcard signoff/*.limits.toml); do \
	  git -C $(RELEASE_DIR)/maewo_ocr-$* cat-file -e HEAD:$$file 2> /dev/null && continue; \
	  cp $$file $(RELEASE_DIR)/maewo_ocr-$*/$$file; \
	  echo "release $*: $$file is not in the release commit, copied from this checkout for the lock check"; \
	done
	mkdir -p $(RELEASE_BUILD)/$*
	ln -s $(RELEASE_BUILD)/$* $(RELEASE_DIR)/maewo_ocr-$*/build
	$(MAKE) -C $(RELEASE_DIR)/maewo_ocr-$* $(RELEASE_TARGET_$*) THREADS=$(RELEASE_THREADS_$*)

.PHONY: release-1.0 release-1.1 release-2.0 release-3.0
