# Alrakis-TCU

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all FORCE
all:

FORCE:

# Content stamp of a file list, redone only when the content changes
# $(call stamp,NAME,FILES,WORDS)
define stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@scripts/stamp.sh $$@ $(2) -- $(3)
endef

include $(sort $(wildcard mk/*.mk))
