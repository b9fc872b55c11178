# Apatite-HiZ

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: synth floorplan place ci-flow equivalence early check-floorplan clean
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
ci-flow: flow-ci
equivalence: flow-equivalence
early: flow-early
check-floorplan: flow-check-floorplan
clean: flow-clean
