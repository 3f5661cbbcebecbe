#!/bin/bash
# Each case spoils one view of a copy of the hand-off folder, and the views check must fail on it.
# Usage: tests/cases/views/run.sh HANDOFF_FOLDER SCRATCH_FOLDER
set -u
views=$(realpath "$1")
scratch=$2
top=walvis_dpd
failed=0

# CASES
# Each is a name and the commands that spoil the copy in the working folder.
cases=(
  "sdc_source|sed -i '1i source /opt/signoff/sdc.tcl' ${top}_func.sdc"
  "sdc_helper|sed -i 's/^set_input_delay 400.000 -clock \[get_clocks {core_clk}\]/set_input_delay 400 {*}[at_mean_arrival core_clk]/' ${top}_func.sdc"
  "sdc_no_clock|sed -i '/^create_clock -name fabric_clk/d' ${top}_views.sdc"
  "sdc_no_output_delay|sed -i '/^set_output_delay.*coef_valid/d' ${top}_func.sdc"
  "lib_no_hold|python3 -c \"import re,sys; t=open('${top}_TT.lib').read(); i=t.index('pin(\\\"ref_i[0]\\\")'); j=t.index('timing_type : hold_rising', i); k=t.rindex('timing()', i, j); e=t.index('timing()', j); open('${top}_TT.lib','w').write(t[:k]+t[e:])\""
  "lib_ff_from_ss|sed 's/walvis_dpd_SS/walvis_dpd_FF/' ${top}_SS.lib > ${top}_FF.lib"
  "lib_no_leakage|sed -i '/cell_leakage_power/d' ${top}_SS.lib"
  "lib_cell_area|sed -i 's/^\(\s*area : \).*/\1 20350.238;/' ${top}_FF.lib"
  "lef_no_symmetry|sed -i '/SYMMETRY/d' ${top}.lef"
  "lef_pin_layer|sed -i '/PIN ahb_haddr\[0\]/,/END ahb_haddr\[0\]/s/LAYER M4/LAYER M5/' ${top}.lef"
  "lef_obs_on_pins|sed -i '/^  OBS/a\\    LAYER M9 ;\\n     RECT  0 0 399.6 99.9 ;' ${top}.lef"
  "lef_no_obs|sed -i '/^  OBS/,/^  END\$/d' ${top}.lef"
  "spef_missing|rm ${top}_FF.spef"
  "spef_short|head -c 50000000 ${views}/${top}_TT.spef > ${top}_TT.spef"
  "compare_failed|sed -i '\$s/.*/FAIL: 1 figures over the tolerance/' compare.rst"
)

for entry in "${cases[@]}"; do
  name=${entry%%|*}
  spoil=${entry#*|}
  folder=$scratch/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in "$views"/*; do
    [ -f "$file" ] || continue
    case $file in
      *.spef|*.gds|*.v) ln -s "$file" "$folder/" ;;
      *) cp "$file" "$folder/" ;;
    esac
  done
  # A spoiled SPEF is written in place of its link, never through it.
  [ "$name" = spef_short ] && rm "$folder/${top}_TT.spef"
  (cd "$folder" && eval "$spoil") \
    || { echo "$name: the case could not be made"; failed=1; continue; }
  python3 scripts/check_views.py --empty-cells 'fakeram.*' "$folder" > "$folder.log" 2>&1
  status=$?
  if [ $status -eq 1 ]; then
    echo "$name: fails as it must: $(grep -m1 '^FAIL' "$folder.log")"
  else
    echo "$name: exit $status, not 1"
    failed=1
  fi
done

# GDS
# The same views without leave for empty fakeram cells.
python3 scripts/check_views.py "$views" > "$scratch/gds_empty.log" 2>&1
if [ $? -eq 1 ] && grep -q "has no layout" "$scratch/gds_empty.log"; then
  echo "gds_empty: fails as it must: $(grep -m1 'has no layout' "$scratch/gds_empty.log")"
else
  echo "gds_empty: did not fail on the empty fakeram cells"
  failed=1
fi
# READ-BACK TOLERANCE
# One clock-to-output of the TT view taken 20 ps below the layout's.
folder=$scratch/compare_tolerance
rm -rf "$folder"
mkdir -p "$folder/compare"
cp "$views"/compare/*.tsv "$folder/compare/"
awk -F '\t' -v OFS='\t' '$1 == "coef late core_clk" { $2 = $2 - 20 } { print }' "$views/compare/view_TT.tsv" \
  > "$folder/compare/view_TT.tsv"
if COMPARE_SIDE=table VIEWS_DIR="$folder" tclsh scripts/compare_views.tcl > "$folder.log" 2>&1; then
  echo "compare_tolerance: passed a figure 20 ps off"
  failed=1
else
  echo "compare_tolerance: fails as it must: $(grep -m1 ' over' "$folder.log" | tr -s ' ')"
fi
exit $failed
