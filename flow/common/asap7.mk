# ASAP7 settings shared by the tile and the top

export PLATFORM = asap7

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT. SLVT is counted against its 25% share.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Cells that timing repair may use once the scan netlist exists
# ABC picks SLVT for half of the cells when it may, against a 25% share, so synthesis maps
# to LVT and RVT and repair moves only critical cells to SLVT. Repair may also size scan flops.
export REPAIR_CELLS = SDFH* *_ASAP7_75t_SL

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y

# Reports
# Timing is reported by our own make target, which saves about half a minute a stage.
export SKIP_REPORT_METRICS = 1
