# BLOCK
DESIGN ?= design.json
LANES ?= 8

# BUILD
BUILD ?= build/flow
THREADS ?= 8
