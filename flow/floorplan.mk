# ============================================================================
# floorplan.mk : outline and spacing shared by both levels
# ============================================================================

# Sizes are in microns.

# ----------------------------------------------------------------------------
# Tile outline
# ----------------------------------------------------------------------------
export TILE_WIDTH        ?= 92.448
export TILE_HEIGHT       ?= 157.68
export TILE_CORE_MARGIN  ?= 1.08

# ----------------------------------------------------------------------------
# Bank column east of each tile
# ----------------------------------------------------------------------------
# The two banks stand 1.2 um apart, so their M4 rails and the pins at their
# facing edges stay apart. The checkpoint SRAMs are stacked the same way.
export BANK_MACRO        = fakeram_256x64
export BANK_GAP          = 6.048
export BANK_OFFSET       ?= 36.72
export BANK_PITCH        = 43.2

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
# Channels are upper bounds: positions are rounded down to the grid.
export TOP_WIDTH         ?= 557.604
export TOP_HEIGHT        ?= 372.87
export TOP_CORE_MARGIN   = 2.16
export TOP_CHANNEL       = 12.0
export TOP_STRIP_HEIGHT  = 40.0
export CKPT_MACRO        = fakeram_256x128
export CKPT_PITCH        = 85.2
export CKPT_CHANNEL      = 12.0

# ----------------------------------------------------------------------------
# Bumps over the top
# ----------------------------------------------------------------------------
# VDD and VSS bumps alternate on a 50 um grid, VDD where column plus row is
# even. M9 straps run north to south and M8 straps east to west, 2 um wide, a
# VDD and VSS pair every 6.25 um. A bump column has a VDD strap 1.5625 um west
# of its centre and a VSS strap as far east, so each 16 um pad covers three
# straps of its own net. The M9 sheet resistance sets the drop, so the mesh is
# dense and at the M8 width limit.
export BUMP_PITCH        = 50.0
export BUMP_X0           ?= 28.802
export BUMP_Y0           ?= 11.435
export MESH_WIDTH        = 2.0
export MESH_PITCH        = 6.25
export BUMP_STRAP_OFFSET = 1.5625
