# Content stamps
# A stage is redone when the content of its committed inputs changes, not
# their dates, so a fresh checkout over a kept build folder redoes nothing
# that is still valid. $(call content_stamp,NAME,FILES) names a file under
# build/stamps that is rewritten, with a new date, only when the names or
# contents of FILES change. Rules list it in place of the files.

ifndef STAMP_ROOT
STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
STAMP_DIR ?= $(STAMP_ROOT)/build/stamps
content_stamp = $(shell python3 $(STAMP_ROOT)/scripts/stamp.py $(STAMP_DIR)/$(1) $(2))
# $(call value_stamp,NAME,TEXT) does the same for settings held in make variables
value_stamp = $(shell mkdir -p $(STAMP_DIR))$(file >$(STAMP_DIR)/$(1).text,$(strip $(2)))$(call content_stamp,$(1),$(STAMP_DIR)/$(1).text)
endif
