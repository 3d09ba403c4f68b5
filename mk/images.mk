# The specification's cell-count table and the routed layout pictures of both levels

# These read the final DEFs and netlists as they stand and never start synthesis or layout, so that a table
# or a picture cannot set off a rebuild. Run them after make slice-final top-final.
FINAL_SLICE_DEF ?= $(SLICE_FINAL)/attnpool_slice.def
FINAL_TOP_DEF ?= $(TOP_FINAL)/attnpool.def

.PHONY: cell-table images doc-images

# cells per unit, synthesized and placed, for the run named in RUN
RUN ?= top-11 / slice final of commit 5a508e1

cell-table:
	python3 scripts/cell_table.py --run "$(RUN)" \
	  --slice-netlist $(SLICE_NETLIST) --slice-def $(FINAL_SLICE_DEF) \
	  --top-netlist $(TOP_NETLIST) --top-def $(FINAL_TOP_DEF) \
	  $(addprefix --lef ,$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(PLATFORM_LEF)/fakeram_256x128.lef) \
	  --lef $(SLICE_VIEWS)/attnpool_slice.lef -o doc/cell_counts.rst

# The layers above M4 cover the memories at both levels, so the pictures leave them out.
IMAGE_DIR := $(BUILD)/images
ROUTED_IMAGE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/save_routed_image.tcl

images:
	mkdir -p $(IMAGE_DIR)
	LEF_FILES="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef" DEF_FILE=$(FINAL_SLICE_DEF) HIDDEN_LAYERS="M5 M6" \
	  IMAGE_FILE=$(IMAGE_DIR)/attnpool_slice_routed.png IMAGE_WIDTH=400 $(ROUTED_IMAGE)
	LEF_FILES="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(SLICE_VIEWS)/attnpool_slice.lef" \
	  DEF_FILE=$(FINAL_TOP_DEF) HIDDEN_LAYERS="M5 M6 M7" \
	  IMAGE_FILE=$(IMAGE_DIR)/attnpool_routed.png IMAGE_WIDTH=800 $(ROUTED_IMAGE)

doc-images:
	cp $(IMAGE_DIR)/attnpool_slice_routed.png $(IMAGE_DIR)/attnpool_routed.png doc/images/
