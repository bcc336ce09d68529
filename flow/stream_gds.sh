#!/bin/sh
# Stream a DEF to GDS with the kit's layer map and cell layouts: stream_gds.sh DEF GDS
set -eu
def=$1
gds=$2
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_gds=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds

# The .lyt names its LEFs relative to the DEF's folder, so it is written there. Streamed with
# the LEFs out of reach, the GDS loses its signal vias with only a warning.
tech=$(dirname "$def")/klayout.lyt
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output "$tech" \
    --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    --reference-dir "$(dirname "$def")" --map-files $platform/sg13g2.map

# A few of the SRAMs' own layout cells are empty in the kit's GDS
export GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*'

log=${gds%.gds}.stream.log
klayout -zz -rd design_name=drfm -rd in_def="$def" -rd out_file="$gds" -rd seal_file= \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram_gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $sram_gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds" \
    -rd tech_file="$tech" -rd layer_map=$platform/sg13g2.map -r $FLOW_HOME/util/def2stream.py > "$log" 2>&1 || {
    tail -n 20 "$log"; exit 1; }
grep -E "^\[(ERROR|WARNING)\]|All LEF cells|No orphan" "$log" || true

# Vias lost in the DEF read show up as warnings only
if grep -qi "warning.*via" "$log"; then
    echo "via warnings while streaming, see $log"
    exit 1
fi
