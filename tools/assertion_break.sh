#!/usr/bin/env bash
# runs of make assertion-break: assertion_break.sh OUT_DIR RTL_DIR PROJECT_DIR
set -u

out=$1
rtl=$2
project=$3
seeds=${ASSERTION_BREAK_SEEDS:-1}
wall=${ASSERTION_BREAK_WALL_S:-120}
models=$project/tb/models
tests=$project/tests

declare -A files top prefix
files[activation]="$rtl/ncd_activation.sv $rtl/ncd_sram_256x64.sv $models/fakeram_256x64.sv $tests/activation_break_tb.sv"
files[pcm_fifo]="$rtl/ncd_pcm_fifo.sv $rtl/ncd_synchronizer.sv $rtl/ncd_async_fifo.sv $rtl/ncd_sram_2clk_64x64.sv \
$models/fakeregfile_64x64.sv $tests/pcm_fifo_break_tb.sv"
files[ring_node]="$rtl/ncd_ring_node.sv $rtl/ncd_synchronizer.sv $rtl/ncd_async_fifo.sv $tests/ring_node_break_tb.sv"
files[registers]="$rtl/ncd_registers.sv $rtl/ncd_clock_gate.sv $models/ICGx1_ASAP7_75t_L.sv $tests/staging_break_tb.sv"
files[post]="$rtl/ncd_post.sv $rtl/ncd_clock_gate.sv $rtl/ncd_requant.sv $rtl/ncd_pwl.sv $models/ICGx1_ASAP7_75t_L.sv \
$tests/post_break_tb.sv"
for unit in activation pcm_fifo ring_node post; do
  top[$unit]=${unit}_break_tb
  prefix[$unit]=${unit}_break
done
top[registers]=staging_break_tb
prefix[registers]=staging_break

# run name, unit, plusargs (comma separated, - for none), and what the run must show: pass; the number of the
# unit's assertion that alone must fire; or early, a pass from a random start with each seed
runs=(
  "activation-control activation +mode=control pass"
  "activation-queue-overflow activation +mode=queue_overflow 1"
  "activation-before-reset activation +mode=before_reset early"
  "pcm-fifo-control pcm_fifo +mode=control pass"
  "pcm-fifo-overflow pcm_fifo +mode=overflow 1"
  "pcm-fifo-descriptors pcm_fifo +mode=descriptors 2"
  "pcm-fifo-write-closed pcm_fifo +mode=write_closed 3"
  "pcm-fifo-before-reset pcm_fifo +mode=before_reset early"
  "ring-node-control ring_node +mode=control pass"
  "ring-node-request-full ring_node +mode=request_full 1"
  "ring-node-forward-busy ring_node +mode=forward_busy 2"
  "ring-node-early-response ring_node +mode=early_response 3"
  "ring-node-response-full ring_node +mode=response_full 4"
  "ring-node-before-reset ring_node +mode=before_reset early"
  "registers-codebook-control registers +keep_staging,+codebook pass"
  "registers-weight-staging registers - 1"
  "registers-codebook-staging registers +codebook 2"
  "post-control post +mode=control pass"
  "post-descriptor-overflow post +mode=descriptor_overflow 1"
  "post-drain-empty post +mode=drain_empty 2"
  "post-early-drain post +mode=early_drain 3"
  "post-layer-shift post +mode=layer_shift 4"
  "post-queue-overflow post +mode=queue_overflow 5"
  "post-before-reset post +mode=before_reset early"
)

failures=0
declare -A fired_ok

fail() {
  echo "assertion-break: FAIL, $1"
  failures=$((failures + 1))
}

# line of the unit's Nth assertion, as the simulator names it
assertion_at() {
  local line
  line=$(grep -nE '^\s*assert\b' "$rtl/ncd_$1.sv" | sed -n "$2p" | cut -d: -f1)
  [ -n "$line" ] && echo "ncd_$1.sv:$line"
}

run_one() {
  local name=$1${5:+-seed$5} unit=$2 plusargs=$3 expect=$4 seed=$5
  local dir status fired wanted
  dir=$out/$name
  mkdir -p "$dir"
  rm -f "$dir/files.f" "$dir/run.log"
  printf '%s\n' ${files[$unit]} > "$dir/files.f"

  local options=(--top "${top[$unit]}" --seed 1 --threads 1 --build-threads 2 --timescale 1ps/1ps)
  [ -n "$seed" ] && options+=(--two-state=random:$seed --two-state-scope "${top[$unit]}.dut")
  [ "$plusargs" != "-" ] && options+=(${plusargs//,/ })

  (cd "$dir" && timeout "$wall" poppy sim -f files.f "${options[@]}" > run.log 2>&1)
  status=$?
  fired=$(grep -oE '[A-Za-z0-9_]+\.sv:[0-9]+: \[ProcAssertFail\]' "$dir/run.log" | sed 's/: \[ProcAssertFail\]//' | sort -u | tr '\n' ' ')
  fired=${fired% }

  case $status in
    0|1) ;;
    124) fail "$name: no result within $wall s ($dir/run.log)"; return ;;
    *) tail -5 "$dir/run.log"; fail "$name: the simulator could not run, exit $status ($dir/run.log)"; return ;;
  esac
  if grep -q ': error:' "$dir/run.log"; then
    grep -m3 ': error:' "$dir/run.log"
    fail "$name: the bench did not build ($dir/run.log)"
    return
  fi
  if grep -q '^FATAL' "$dir/run.log" || ! grep -q "^${prefix[$unit]}: end of run" "$dir/run.log"; then
    tail -3 "$dir/run.log"
    fail "$name: the bench did not reach its end ($dir/run.log)"
    return
  fi

  if [ "$expect" = pass ] || [ "$expect" = early ]; then
    if [ $status -eq 0 ] && [ -z "$fired" ]; then
      echo "assertion-break: $name passes"
    else
      fail "$name: exit $status, fired ${fired:-nothing} ($dir/run.log)"
    fi
    return
  fi

  wanted=$(assertion_at "$unit" "$expect") || { fail "$name: ncd_$unit.sv has no assertion $expect"; return; }
  if [ $status -eq 1 ] && [ "$fired" = "$wanted" ]; then
    echo "assertion-break: $name stopped on $wanted alone"
    fired_ok[$unit:$expect]=1
  else
    fail "$name: exit $status, fired ${fired:-nothing}, $wanted expected alone ($dir/run.log)"
  fi
}

for entry in "${runs[@]}"; do
  read -r name unit plusargs expect <<< "$entry"
  if [ "$expect" = early ]; then
    for seed in $seeds; do
      run_one "$name" "$unit" "$plusargs" "$expect" "$seed"
    done
  else
    run_one "$name" "$unit" "$plusargs" "$expect" ""
  fi
done

# every assertion of each unit must have fired in a broken run of its own
for unit in activation pcm_fifo ring_node registers post; do
  count=$(grep -cE '^\s*assert\b' "$rtl/ncd_$unit.sv")
  [ "$count" -gt 0 ] || fail "ncd_$unit.sv holds no assertion"
  for ((n = 1; n <= count; n++)); do
    [ -n "${fired_ok[$unit:$n]:-}" ] || fail "assertion $n of ncd_$unit.sv ($(assertion_at "$unit" "$n")) did not fire alone in any run"
  done
done

if [ $failures -ne 0 ]; then
  echo "assertion-break: FAIL, $failures failures ($out)"
  exit 1
fi
echo "assertion-break: PASS, every control and random-start run passes and each assertion stopped its broken run"
