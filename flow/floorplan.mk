# ============================================================================
# floorplan.mk : outline and spacing shared by both levels
# ============================================================================

# Sizes are in microns. Macro and tile positions sit on a 0.432 um grid in x
# and a 2.16 um grid in y, so that tile pins, SRAM pins and the top's M4
# tracks line up.

# ----------------------------------------------------------------------------
# Tile outline
# ----------------------------------------------------------------------------
export TILE_WIDTH        ?= 96.336
export TILE_HEIGHT       ?= 162.0
export TILE_CORE_MARGIN  ?= 1.08

# ----------------------------------------------------------------------------
# Bank column east of each tile
# ----------------------------------------------------------------------------
export BANK_MACRO        = fakeram_256x64
export BANK_GAP          = 6.048
export BANK_OFFSET       ?= 38.88

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
export TOP_CHANNEL       = 10.8
export TOP_STRIP_HEIGHT  = 40.0
export TOP_EDGE_MARGIN   = 2.16
export CKPT_MACRO        = fakeram_256x128
export CKPT_CHANNEL      = 12.096
