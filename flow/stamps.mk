# Content stamps. A stage depends on the stamp of each committed file that it reads, not on the
# file itself, so that a fresh checkout beside a kept build folder, whose files all carry the
# checkout's date, rebuilds only the stages whose inputs changed in content. A stamp holds its
# file's SHA-256 and is rewritten, with a new date, only when the content differs.
#
# A stamp laid for the first time is dated at the epoch: it takes the results already in the
# build folder for results of the file as it stands. In an empty build folder every result is
# built anyway. The stamps were first laid on the build folder of the recorded runs, which had
# been built from the committed files of their commits (runs/runs.csv names them).
STAMPS = build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: %
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ ! -f $@ ]; then \
	  echo $$sum > $@; touch -d @0 $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then \
	  echo $$sum > $@; echo "stamp: $< changed"; \
	fi

# a generated file copied into place only when its content differs, so that its date moves only
# then: $(call install_if_changed,FROM,TO)
install_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# every committed file of the flow and the constraints, stamped at once
.PHONY: stamps
stamps: $(call stamp,$(shell git ls-files flow constraints 2>/dev/null))
