# THREADS
# A stage's result can depend on its thread count, so the counts are kept here, in an input of every stage.
# Global routing, the repair around it and the extraction that the hold rounds repair from run on one
# thread. At four threads the incremental route after repair gave one net other guides in 2 of 9 builds from
# one clock-tree database, and those two routed databases differed from the rest from the first iteration of
# detailed routing on (runs/14).
# Detailed routing gave the same database from the same guides on every run and on two machines, at eight
# threads.
THREADS ?= 4
REPAIR_THREADS := 1
ROUTE_THREADS ?= 8
OPENROAD := THREADS=$(THREADS) openroad -no_init -exit
