# Simulation models at run time, sourced by the simulation scripts
#
# sim_models DIR writes the cell and memory models into DIR and lists them in DIR/models.f. The kit ships
# RVT cell models only, so the LVT and SLVT cells are copies under their own names.

sim_models() {
  local dir=$1 kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog file name vt
  mkdir -p "$dir"
  : > "$dir/models.f"
  for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$file")
    for vt in R L SL; do
      sed -E "s/^(module [A-Za-z0-9]+_ASAP7_75t_)R\b/\1$vt/" "$file" > "$dir/${name%.v}_$vt.v"
      echo "$dir/${name%.v}_$vt.v" >> "$dir/models.f"
    done
  done
  if [ "$(grep -c '^module' "$dir"/*_L.v | awk -F: '{sum += $2} END {print sum}')" -eq 0 ]; then
    echo "no cell models in $kit/stdcell"
    return 1
  fi

  # The kit's memory models OR a write into the old word: write the word instead
  for name in fakeram_256x64 fakeram_256x128; do
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$name.v" > "$dir/$name.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$dir/$name.v"; then
      echo "the write of $kit/$name.v could not be fixed"
      return 1
    fi
    echo "$dir/$name.v" >> "$dir/models.f"
  done
  echo "tb/models/fakeram7_128x64.v" >> "$dir/models.f"
}

# The steering tables have no reset and the bench does not write them, so this copy starts them at a fixed
# pattern. Their content is data, and an unknown table would only make the energies unknown.
steer_model_loaded() {
  local dir=$1
  sed 's@^  reg \[63:0\] mem \[0:127\];@&\n  initial for (int index = 0; index < 128; index++) mem[index] = {4{8'"'"'(index) ^ 8'"'"'h35, 8'"'"'(index) + 8'"'"'h11}};@' \
    tb/models/fakeram7_128x64.v > "$dir/fakeram7_128x64_loaded.v"
  if ! grep -q 'initial for' "$dir/fakeram7_128x64_loaded.v"; then
    echo "the steering model could not be loaded"
    return 1
  fi
  sed -i "s@^tb/models/fakeram7_128x64.v\$@$dir/fakeram7_128x64_loaded.v@" "$dir/models.f"
}
