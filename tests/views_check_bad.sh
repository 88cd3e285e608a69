#!/bin/bash
# The views check on the built views, which must pass, and on copies with one view broken each
# Usage: tests/views_check_bad.sh BUILD WORK_DIR
set -u

cd "$(dirname "$0")/.."
build=$(readlink -m "${1:-build}")
work=$(readlink -m "${2:-build/tests/views_check}")
views=$build/views
python=${PYTHON_EXE:-python3}
settings=$(make -s -f Makefile -f - print-views-settings <<'EOF'
print-views-settings:
	@echo $(STREAM_LEFS)
	@echo $(KLAYOUT_TECH_FILE:.lyt=.lyp)
	@echo $(foreach corner,$(CORNERS),--liberty $(corner) $(VIEW_LIBS_$(corner)))
	@echo '$(GDS_ALLOW_EMPTY)'
	@echo --liberty slow $(VIEW_LIBS_slow)
EOF
)
lefs=$(echo "$settings" | sed -n 1p)
layers=$(echo "$settings" | sed -n 2p)
liberty=$(echo "$settings" | sed -n 3p)
export GDS_ALLOW_EMPTY=$(echo "$settings" | sed -n 4p)
slow=$(echo "$settings" | sed -n 5p)
for file in "$views/hog_engine.lef" "$views/hog_engine.v" "$views/hog_engine_slow.lib" "$views/hog_engine.gds" \
  "$build/flow/final.def"; do
  if [ ! -s "$file" ]; then
    echo "views_check_bad: $file is missing: run make gds views first"
    exit 1
  fi
done
if [ -z "$lefs" ] || [ -z "$liberty" ]; then
  echo "views_check_bad: the Makefile gave no LEF or Liberty files"
  exit 1
fi

start=$SECONDS
failed=0

# link_views NAME: a folder NAME whose views link to the built ones, one of which the caller replaces
link_views() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1/views"
  for file in "$views"/*; do
    ln -s "$file" "$work/$1/views/$(basename "$file")"
  done
}

# broken NAME FILE: replaces the link to FILE in the folder NAME with a copy, on stdin
broken() {
  rm "$work/$1/views/$2"
  cat > "$work/$1/views/$2"
}

# expect NAME STATUS PATTERN ARGUMENTS...: runs the check on the folder NAME with the given corners and
# steps, which must exit with STATUS (0 or nonzero) and print a line matching PATTERN
expect() {
  name=$1
  status=$2
  pattern=$3
  shift 3
  # shellcheck disable=SC2086
  "$python" scripts/views_check.py --views "$work/$name/views" --design hog_engine --def "$build/flow/final.def" \
    --lef $lefs --layers "$layers" --work "$work/$name/work" --report "$work/$name/views_check.rpt" --cores 4 \
    "$@" > "$work/$name.log" 2>&1
  code=$?
  head -n 3 "$work/$name.log"
  if { [ "$status" = 0 ] && [ "$code" -ne 0 ]; } || { [ "$status" != 0 ] && [ "$code" -eq 0 ]; } ||
    ! grep -Eq "$pattern" "$work/$name.log"; then
    echo "views_check_bad: $name: exit $code, expected $status with a line matching '$pattern'"
    failed=1
  else
    echo "views_check_bad: $name: exit $code as expected"
  fi
}

# Good views
link_views good
expect good 0 "^views_check: PARTIAL, 0 faults" $liberty --steps layout chip logic model gds

# An obstruction on TopMetal2, which belongs to the chip
link_views lef_topmetal2
sed 's/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n      RECT  10.000 10.000 20.000 20.000 ;/' "$views/hog_engine.lef" |
  broken lef_topmetal2 hog_engine.lef
expect lef_topmetal2 1 "^FAIL  LEF: shapes on TopMetal2" $liberty --steps layout

# A pin left out
link_views lef_missing_pin
awk '/^  PIN det_tvalid$/ {skip = 1} !skip {print} /^  END det_tvalid$/ {skip = 0}' "$views/hog_engine.lef" |
  broken lef_missing_pin hog_engine.lef
expect lef_missing_pin 1 "^FAIL  LEF: netlist port det_tvalid has no pin" $liberty --steps layout

# A west pin on Metal2
link_views lef_wrong_layer
awk '/^  PIN pix_tvalid$/ {pin = 1} pin && /LAYER Metal3/ {sub(/Metal3/, "Metal2")} {print} /^  END pix_tvalid$/ {pin = 0}' \
  "$views/hog_engine.lef" | broken lef_wrong_layer hog_engine.lef
expect lef_wrong_layer 1 "^FAIL  LEF: pin pix_tvalid on Metal2, expected Metal3" $liberty --steps layout

# A cell that no library has
link_views netlist_unknown_cell
sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' "$views/hog_engine.v" | broken netlist_unknown_cell hog_engine.v
expect netlist_unknown_cell 1 "^FAIL  logic: .*sg13g2_nand2_9 not found" $liberty --steps logic

# A Liberty view without one of its pins
link_views liberty_missing_pin
awk '/^    pin\("det_tvalid"\) \{$/ {skip = 1} !skip {print} skip && /^    }$/ {skip = 0}' "$views/hog_engine_slow.lib" |
  broken liberty_missing_pin hog_engine_slow.lib
expect liberty_missing_pin 1 "^FAIL  (model_slow: .*det_tvalid|hog_engine_slow.lib: pins differ)" $liberty --steps model

# A TopMetal2 shape in the layout
link_views gds_topmetal2
rm "$work/gds_topmetal2/views/hog_engine.gds"
"$python" - "$views/hog_engine.gds" "$work/gds_topmetal2/views/hog_engine.gds" <<'EOF'
import sys
import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
layout.top_cell().shapes(layout.layer(134, 0)).insert(kdb.DBox(100, 100, 110, 110))
layout.write(sys.argv[2])
EOF
expect gds_topmetal2 1 "^FAIL  GDS: 1 cells have shapes on 134/0" $liberty --steps gds

# A SPEF net that the netlist does not have, timed in shift mode at the slow corner alone
link_views spef_unknown_net
sed '0,/^\*1 .*/s//*1 net_not_in_the_netlist/' "$views/hog_engine_slow.spef" | broken spef_unknown_net hog_engine_slow.spef
expect spef_unknown_net 1 "^FAIL  block_slow_shift: .*net_not_in_the_netlist" $slow --steps block --modes shift

# A constraint that matches nothing
link_views sdc_unknown_pin
sed 's/stage1\$_DFF_P_/stage9$_DFF_P_/' "$views/hog_shift.sdc" | broken sdc_unknown_pin hog_shift.sdc
expect sdc_unknown_pin 1 "^FAIL  block_slow_shift: .*stage9" $slow --steps block --modes shift

echo "views_check_bad: $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "views_check_bad: FAIL"
  exit 1
fi
echo "views_check_bad: PASS, the check rejects every broken view"
