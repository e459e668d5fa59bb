# Bombarral-IVH build
SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 4
export THREADS

# Content stamps. A stage reruns when the content of its inputs changes, not
# their dates, because a fresh checkout gives every file a new date.
stamp = $(shell mkdir -p $(BUILD)/stamps && cat $(sort $(2)) | sha1sum | cut -c1-40 > $(BUILD)/stamps/$(1).new && \
          (cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1).sum || mv $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1).sum); \
          echo $(BUILD)/stamps/$(1).sum)

RTL_FILES := $(sort $(wildcard rtl/*.sv))

-include model/model.mk
-include flow/synth.mk
-include flow/pnr.mk
-include scripts/checks.mk
-include flow/views.mk

.PHONY: all
all: place
