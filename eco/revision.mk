# =============================================================================
# revision.mk: revision A1 build folder and slice choice
# =============================================================================

# The slice's change waits on the host vendor's approval. With A1_SLICE = a0
# the A1 build takes the top's change alone, the slices stay as in A0, and
# the build has a folder of its own, so that both A1 builds stand side by
# side. Read before the flow, whose equivalence rules name the folder.
A1_SLICE ?= a1
ifeq ($(filter a0 a1,$(A1_SLICE)),)
$(error A1_SLICE is $(A1_SLICE), and must be a1 or a0)
endif

A1 = $(BUILD)/$(if $(filter a0,$(A1_SLICE)),a1_on_a0,a1)
