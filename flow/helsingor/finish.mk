# ============================================================================
# finish.mk: seal ring and fill on the chip GDS
# ============================================================================

CHIP_BUILD      = $(or $(FLOW_BUILD),build/flow)
CHIP_RESULTS    = $(CHIP_BUILD)/helsingor/results/ihp-sg13g2/helsingor/$(FINAL_VARIANT_helsingor)
CHIP_LOG        = $(CHIP_BUILD)/helsingor/logs/ihp-sg13g2/helsingor/$(FINAL_VARIANT_helsingor)/7_chip_gds.log
CHIP_PARTITIONS = $(PARTITION_GDS)
CHIP_STAGE     ?= 6_final

# The kit's PCells load only with its KLayout tree and technology.
CHIP_KLAYOUT    = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

.PHONY: chip-gds

# The partitions' GDS fill their cells only where the top's GDS left them empty.
chip-gds: $(if $(filter eco,$(FINAL_VARIANT_helsingor)),eco-helsingor,final-helsingor)
	mkdir -p $(dir $(CHIP_LOG))
	$(CHIP_KLAYOUT) -r flow/helsingor/finish_gds.py \
	    -rd input=$(CHIP_RESULTS)/$(CHIP_STAGE).gds \
	    -rd output=$(CHIP_RESULTS)/helsingor_chip.gds \
	    -rd macros="$(CHIP_PARTITIONS)" \
	    -rd threads=4 \
	    >$(CHIP_LOG) 2>&1 || { grep -v 'Box.destroy' $(CHIP_LOG) | tail -20; exit 1; }
	grep '^finish_gds\|%' $(CHIP_LOG)
