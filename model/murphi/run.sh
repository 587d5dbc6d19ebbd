#!/bin/sh

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model_check}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0

# every design run must pass within 300 s, every variant must give a counterexample
run() {
  name=$1
  source=$2
  deadlock=$3
  expect=$4
  if ! rumur --quiet --threads 4 --pack-state off --deadlock-detection "$deadlock" \
      --output "$out/$name.c" "$source"; then
    echo "FAIL $name: rumur"
    failed=1
    return
  fi
  if ! cc -O2 -mcx16 -pthread "$out/$name.c" -o "$out/$name"; then
    echo "FAIL $name: cc"
    failed=1
    return
  fi
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  rules=$(sed -n 's/^[[:space:]]*[0-9]* states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log" | tail -n 1)
  reason=$(grep -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's|^Assertion failed: [^ ]* ||')
  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: still running after 300 s"
    failed=1
  elif [ "$expect" = pass ] && [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states states, $rules rules, $seconds s"
    sed -n 's/^[[:space:]]*\(cover ".*" hit [0-9]* times\)$/  \1/p' "$out/$name.log"
  elif [ "$expect" = fail ] && [ "$rc" -ne 0 ] && [ -n "$reason" ]; then
    echo "PASS $name: counterexample after $states states, $rules rules, $seconds s ($reason)"
  else
    echo "FAIL $name: exit $rc, expected $expect, see $out/$name.log"
    failed=1
  fi
}

# messages at the collision size, with every command
cp "$here/messages.m" "$out/messages_collide.m"

# messages with the store overflowing: four sections, one insert a connection
sed -e 's/^  SECTIONS: 2;/  SECTIONS: 4;/' \
    -e 's/^  INSERTS: 2;/  INSERTS: 1;/' \
    -e 's/^  INITS: 1;/  INITS: 0;/' \
    -e 's/^  ERRORS: 1;/  ERRORS: 0;/' \
    "$here/messages.m" > "$out/messages_store.m"

if ! grep -q '^  SECTIONS: 4;' "$out/messages_store.m"; then
  echo "FAIL messages_store: constants not found"
  failed=1
fi

# pipeline with write-back: two upsets, connection 1 on bank 0 beside connection 0,
# no takeovers and no size updates
sed -e 's/^  UPSETS: 0;/  UPSETS: 2;/' \
    -e 's/^  ROW_UPSETS: 0;/  ROW_UPSETS: 1;/' \
    -e 's/^  START1: 0;/  START1: 1;/' \
    -e 's/^  TAKEOVERS: 1;/  TAKEOVERS: 0;/' \
    -e 's/^  RESIZES: 1;/  RESIZES: 0;/' \
    "$here/table_pipeline.m" > "$out/table_pipeline_writeback.m"

# as above, with an upset slot row naming another row of the bank
sed -e 's/^  ROW_UPSETS: 1;/  ROW_UPSETS: 2;/' \
    "$out/table_pipeline_writeback.m" > "$out/table_pipeline_rowupset.m"

if ! grep -q '^  RESIZES: 0;' "$out/table_pipeline_writeback.m" \
    || ! grep -q '^  ROW_UPSETS: 2;' "$out/table_pipeline_rowupset.m"; then
  echo "FAIL table_pipeline_writeback: constants not found"
  failed=1
fi

run messages_collide "$out/messages_collide.m" stuck pass
run messages_store "$out/messages_store.m" stuck pass
run table_pipeline "$here/table_pipeline.m" stuttering pass
run table_pipeline_writeback "$out/table_pipeline_writeback.m" stuttering pass
run table_pipeline_rowupset "$out/table_pipeline_rowupset.m" stuttering pass

# variants
for variant in 1:store 2:store 3:store 4:collide 5:collide 6:collide 7:store 8:store 9:store 10:store 11:store 12:store; do
  number=${variant%%:*}
  size=${variant#*:}
  sed "s/^  VARIANT: 0;/  VARIANT: $number;/" "$out/messages_$size.m" > "$out/messages_variant$number.m"
  run "messages_variant$number" "$out/messages_variant$number.m" stuck fail
done

for number in 1 2 3; do
  sed "s/^  VARIANT: 0;/  VARIANT: $number;/" "$here/table_pipeline.m" > "$out/table_pipeline_variant$number.m"
  run "table_pipeline_variant$number" "$out/table_pipeline_variant$number.m" stuttering fail
done

for number in 4 5 6 7; do
  sed "s/^  VARIANT: 0;/  VARIANT: $number;/" "$out/table_pipeline_writeback.m" > "$out/table_pipeline_variant$number.m"
  run "table_pipeline_variant$number" "$out/table_pipeline_variant$number.m" stuttering fail
done

sed "s/^  VARIANT: 0;/  VARIANT: 8;/" "$out/table_pipeline_rowupset.m" > "$out/table_pipeline_variant8.m"
run table_pipeline_variant8 "$out/table_pipeline_variant8.m" stuttering fail

exit $failed
