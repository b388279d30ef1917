# ============================================================================
# Makefile : build, test and implementation of the ipm block
# ============================================================================

BUILD    := build
THREADS  := 8
ROUTE_THREADS := 12
CONTEXTS := 32
PYTHON   := python3
FLOW_DIR := $(BUILD)/flow

.PHONY: all
all: ci

include $(wildcard mk/*.mk)
