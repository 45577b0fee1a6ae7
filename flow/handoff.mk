# Views and sign-off steps alone, for a folder whose final database was
# made by another stage, such as release 1.1's ECO. No flow stage is
# defined here, so nothing is rebuilt behind the given database.
BUILD ?= build
THREADS ?= 8
export BUILD THREADS
export TMPDIR ?= /tmp

.DELETE_ON_ERROR:
.PHONY: FORCE

include flow/settings.mk
include flow/route.mk
include flow/views.mk
