#!/usr/bin/env bash
# =============================================================================
# collect.sh : hand-off views of every level, by stepping
# =============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD:-build}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
handoff=$build/handoff
corners="SS TT FF"
levels="moire_bank moire_lookup moire_l1d"
steppings=${*:-A0 B0}
eco_levels=${ECO_LEVELS:-}

# -----------------------------------------------------------------------------
# Sources of each stepping
# -----------------------------------------------------------------------------

# The B0 lookup and top are an ECO of the A0 lookup database, built outside
# this flow, and B0 keeps the A0 bank.
declare -A folder record
folder[A0:moire_bank]=$build/moire_bank
folder[A0:moire_lookup]=$build/moire_lookup
folder[A0:moire_l1d]=$build/top
folder[B0:moire_bank]=$build/moire_bank
folder[B0:moire_lookup]=${B0_LOOKUP_BUILD:-$build/moire_lookup_b0}
folder[B0:moire_l1d]=${B0_TOP_BUILD:-$build/top_b0}

record[A0:moire_bank]=moire_bank
record[A0:moire_lookup]=moire_lookup
record[A0:moire_l1d]=moire_l1d
record[B0:moire_bank]=moire_bank
record[B0:moire_lookup]=moire_lookup_b0
record[B0:moire_l1d]=moire_l1d_b0

commit=$(git rev-parse --short HEAD 2> /dev/null) || commit=unknown
changed=$(git status --porcelain --untracked-files=no 2> /dev/null | wc -l)
collector=${HANDOFF_TARGET:-tests/handoff/collect.sh}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

failure=""

fail() {
  echo "HANDOFF FAIL $step: $*"
  [[ " $failure " == *" $step "* ]] || failure="$failure $step"
  return 1
}

need() {
  [ -s "$1" ] || fail "missing $1 ($2)"
}

# run of record, or RUN_<name>
run_of() {
  local override=RUN_$1
  if [ -n "${!override:-}" ]; then
    echo "${!override}"
    return
  fi
  awk -v name="$1" '$1 == name && $3 == "final" { run = $2 } END { if (run != "") print run }' runs/index.rst
}

# commit that recorded the run
recorded_at() {
  local row
  row=$(grep -E "^$1 +$2 +final " runs/index.rst | tail -1)
  if [ -z "$row" ]; then
    echo "not in the run table"
    return
  fi
  git log --format=%h -S"$row" -- runs/index.rst | tail -1
}

# LEF size and pins
pins_of() {
  sed '/^  OBS/,$d' "$1"
}

stamp_of() {
  if [ -s "$1" ]; then cut -c1-12 "$1"; else echo none; fi
}

copy() {
  cp "$1" "$2" || fail "$1 not copied to $2"
}

# file table of the note
file_row() {
  printf "%-36s %-5s %-9s %s\n" "$1" "$2" "$3" "$4" >> "$rows"
}

# cell names of the collected files
check_names() {
  local level=$1 dir=$2 corner status=0
  grep -q "^MACRO $level\$" "$dir/$level.lef" || { fail "$dir/$level.lef is not the abstract of $level"; status=1; }
  for corner in $corners; do
    grep -q "^library ($level.*_$corner)" "$dir/${level}_$corner.lib" \
      || { fail "$dir/${level}_$corner.lib is not a $corner library"; status=1; }
    grep -q "^  cell (\"$level\")" "$dir/${level}_$corner.lib" \
      || { fail "$dir/${level}_$corner.lib has no cell $level"; status=1; }
  done
  grep -q "^module $level " "$dir/$level.v" || { fail "$dir/$level.v has no module $level"; status=1; }
  head -5 "$dir/${level}_SS.spef" | grep -q "^\*DESIGN \"$level\"" \
    || { fail "$dir/${level}_SS.spef is not the SPEF of $level"; status=1; }
  grep -a -q "$level" "$dir/$level.gds" || { fail "$dir/$level.gds has no cell $level"; status=1; }
  return $status
}

# sources of a stepping
preflight() {
  local level dir name corner file status=0
  for level in $levels; do
    dir=${folder[$step:$level]}
    name=${record[$step:$level]}
    [ -n "$(run_of "$name")" ] || { fail "no final run of $name in the run table (runs/index.rst), nor RUN_$name"; status=1; }
    for file in 8_final.odb 8_final.gds 8_final.v 8_final.spef; do
      need "$dir/$file" "final stage of $name" || status=1
    done
    for file in constraints/$level.func.sdc constraints/$level.shift.sdc; do
      need "$file" "constraints of $level" || status=1
    done
    if [ "$level" != moire_l1d ]; then
      need "$dir/routed_views/$level.lef" "abstract from the views stage of $name" || status=1
      for corner in $corners; do
        need "$dir/routed_views/${level}_$corner.lib" "Liberty at $corner from the views stage of $name" || status=1
      done
    fi
    [ "$step" = B0 ] && [ "$level" != moire_bank ] && { b0_against_a0 "$level" || status=1; }
  done
  return $status
}

# B0 changes only the lookup's metal. The B0 lookup must be a new database
# with the A0 size and pins, and the B0 top, whose own database stays that of
# A0, a new layout that holds it.
b0_against_a0() {
  local level=$1 dir=${folder[B0:$1]} a0=${folder[A0:$1]}
  if [ "$level" = moire_l1d ]; then
    need "$a0/8_final.gds" "A0 layout of $level, to tell B0 from it" || return 1
    if cmp -s "$dir/8_final.gds" "$a0/8_final.gds"; then
      fail "$dir/8_final.gds is the A0 layout of $level"
      return 1
    fi
    return 0
  fi
  need "$a0/8_final.odb" "A0 database of $level, to tell B0 from it" || return 1
  if cmp -s "$dir/8_final.odb" "$a0/8_final.odb"; then
    fail "$dir/8_final.odb is the A0 database of $level"
    return 1
  fi
  need "$a0/routed_views/$level.lef" "A0 abstract of $level, to compare its pins" || return 1
  [ -s "$dir/routed_views/$level.lef" ] || return 1
  if ! cmp -s <(pins_of "$dir/routed_views/$level.lef") <(pins_of "$a0/routed_views/$level.lef"); then
    fail "the B0 abstract of $level differs from A0 in size or pins"
    return 1
  fi
}

# -----------------------------------------------------------------------------
# Views of the top
# -----------------------------------------------------------------------------

# The top has no views stage, so its abstract and timing views are written
# here by the partitions' procedure, with the collected partition views as
# its macros. Two sessions run at a time, on two threads each.
top_views() {
  local dir=$1 work=$2 corner pair failed="" status=0

  mkdir -p "$work/logs"
  grep -v -e "^set_driving_cell" -e "^set_load" constraints/moire_l1d.func.sdc > "$work/moire_l1d.views.sdc"

  for pair in "SS FF" TT; do
    [ -z "$failed" ] || break
    local -A running=()
    for corner in $pair; do
      LEVEL=moire_l1d BUILD_DIR=$work VIEWS_DIR=views PLATFORM_DIR=$platform MACROS="" CORNER=$corner \
        BLOCK_LIBS="$out/moire_bank/moire_bank_$corner.lib $out/moire_lookup/moire_lookup_$corner.lib" \
        INPUT_DB=$dir/8_final.odb SPEF=$dir/8_final.spef SDC=$work/moire_l1d.views.sdc \
        openroad -exit -no_splash -threads 2 tests/handoff/views.tcl > "$work/logs/views_$corner.log" 2>&1 &
      running[$corner]=$!
    done
    for corner in "${!running[@]}"; do
      wait "${running[$corner]}" || failed="$failed $corner"
    done
  done

  for corner in $corners; do
    if [[ " $failed " == *" $corner "* ]] || [ ! -s "$work/views/moire_l1d_$corner.lib" ]; then
      tail -5 "$work/logs/views_$corner.log"
      fail "views of moire_l1d at $corner not written, see $work/logs/views_$corner.log"
      status=1
    fi
  done
  [ -s "$work/views/moire_l1d.lef" ] || { fail "abstract of moire_l1d not written"; status=1; }
  return $status
}

# -----------------------------------------------------------------------------
# One level
# -----------------------------------------------------------------------------

collect_level() {
  local level=$1 dir=${folder[$step:$1]} name=${record[$step:$1]} target=$out/$1
  local run recorded stage views corner mode
  mkdir -p "$target"

  run=$(run_of "$name")
  recorded=$(recorded_at "$name" "$run")
  stage="routed database"
  [[ " $eco_levels " == *" $level "* ]] && stage="ECO database"
  [ "$step:$level" = B0:moire_lookup ] && stage="ECO of the A0 lookup"
  [ "$step:$level" = B0:moire_l1d ] && stage="A0 top on B0 lookup"

  if [ "$level" = moire_l1d ]; then
    top_views "$dir" "$work/$level" || return 1
    views=$work/$level/views
  else
    views=$dir/routed_views
  fi

  copy "$dir/8_final.odb" "$target/$level.odb" || return 1
  copy "$dir/8_final.gds" "$target/$level.gds" || return 1
  copy "$dir/8_final.v" "$target/$level.v" || return 1
  copy "$views/$level.lef" "$target/$level.lef" || return 1
  for corner in $corners; do
    copy "$views/${level}_$corner.lib" "$target/${level}_$corner.lib" || return 1
  done
  for mode in func shift; do
    copy constraints/$level.$mode.sdc "$target/$level.$mode.sdc" || return 1
  done

  # The kit has one set of extraction rules, so every corner carries the
  # final stage's one extraction, linked rather than copied three times.
  copy "$dir/8_final.spef" "$target/${level}_SS.spef" || return 1
  for corner in TT FF; do
    ln -f "$target/${level}_SS.spef" "$target/${level}_$corner.spef" || { fail "no SPEF of $level at $corner"; return 1; }
  done

  check_names "$level" "$target" || return 1

  printf "%-14s %-5s %-20s %-22s %-14s %s\n" "$level" "$run" "$recorded" "$stage" \
    "$(stamp_of "$dir/stamps/final.sha256")" "$dir" >> "$levels_table"

  local final_origin="final stage of run $run ($stage)"
  file_row "$level/$level.odb"  "$run" "$recorded" "$final_origin, 8_final.odb"
  file_row "$level/$level.gds"  "$run" "$recorded" "GDS stage of run $run, 8_final.gds"
  file_row "$level/$level.v"    "$run" "$recorded" "$final_origin, 8_final.v"
  for corner in $corners; do
    file_row "$level/${level}_$corner.spef" "$run" "$recorded" "$final_origin, 8_final.spef"
  done
  if [ "$level" = moire_l1d ]; then
    file_row "$level/$level.lef" "$run" "$commit" "written by the hand-off from 8_final.odb"
    for corner in $corners; do
      file_row "$level/${level}_$corner.lib" "$run" "$commit" "written by the hand-off from 8_final.odb and 8_final.spef"
    done
  else
    file_row "$level/$level.lef" "$run" "$recorded" "views stage of run $run, routed_views (stamp $(stamp_of "$dir/stamps/views.sha256"))"
    for corner in $corners; do
      file_row "$level/${level}_$corner.lib" "$run" "$recorded" "views stage of run $run, routed_views"
    done
  fi
  for mode in func shift; do
    file_row "$level/$level.$mode.sdc" "-" "$commit" "constraints of the repository"
  done
  echo "$step $level: run $run, $(ls "$target" | wc -l) files"
}

# -----------------------------------------------------------------------------
# Note
# -----------------------------------------------------------------------------

write_note() {
  local note=$out/handoff_note.txt tree="at commit $commit"
  [ "$changed" -gt 0 ] && tree="at commit $commit, with $changed tracked files changed in the working tree"
  {
    echo "Moire-L1D hand-off, stepping $step"
    echo
    echo "Collected by $collector $tree, on $(date -u '+%Y-%m-%d %H:%M UTC')."
    echo "The checksum of every file is in MANIFEST."
    echo
    echo "Levels"
    echo
    printf "%-14s %-5s %-20s %-22s %-14s %s\n" level run "recorded at commit" "final stage input" "final stamp" "source"
    cat "$levels_table"
    echo
    echo "Runs are those of the run table (Moire-L1D Implementation Runs), each the last"
    echo "run of its level with a final stage unless RUN_<name> gave it. A file written"
    echo "by the hand-off names the commit of the collection, every other file the"
    echo "commit that recorded its run."
    echo
    echo "Files"
    echo
    printf "%-36s %-5s %-9s %s\n" file run commit origin
    cat "$rows"
    echo
    echo "Notes"
    echo
    echo "- Liberty views are written one corner a session, because a session with"
    echo "  several gives every view the slow corner's clock-to-output. Check arcs"
    echo "  carry the SDC's derates and are indexed by input transition (5, 80, 320"
    echo "  and 640 ps), delay arcs carry no output load, and the FF view holds the"
    echo "  earliest delays."
    echo "- The kit has one set of extraction rules, so the SPEF of every corner is"
    echo "  the final stage's one extraction, and the three files are the same."
    echo "- The SDC files source the installed sign-off command's SDC helper, whose"
    echo "  at_mean_arrival takes the register nearest the mean clock arrival as the"
    echo "  reference of every port budget."
    echo "- The SRAM macros have typical Liberty views only, derated 10% in the SDC,"
    echo "  so every timing view is an estimate."
    if [ "$step" = B0 ]; then
      echo "- B0 is a metal-only ECO of the lookup. The bank is the A0 bank's database,"
      echo "  and the lookup and top are signed off as moire_lookup_b0 and moire_l1d_b0."
    fi
  } > "$note"
}

# -----------------------------------------------------------------------------
# Steppings
# -----------------------------------------------------------------------------

for step in $steppings; do
  case $step in
    A0|B0) ;;
    *) fail "unknown stepping (A0 or B0)"; continue ;;
  esac

  out=$handoff/$step.partial
  work=$handoff/work/$step
  levels_table=$work/levels.txt
  rows=$work/files.txt
  rm -rf "$handoff/$step" "$out" "$work"
  mkdir -p "$out" "$work"
  : > "$levels_table"
  : > "$rows"

  preflight || { rm -rf "$out"; continue; }

  # The partitions come first, because the top's views read theirs.
  complete=1
  for level in $levels; do
    collect_level "$level" || { complete=0; break; }
  done
  [ $complete = 1 ] || continue

  write_note
  (cd "$out" && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | xargs sha256sum > MANIFEST) \
    || { fail "MANIFEST not written"; continue; }
  mv "$out" "$handoff/$step"
  echo "HANDOFF PASS $step: $(grep -c . "$handoff/$step/MANIFEST") files in $handoff/$step, listed in MANIFEST"
done

if [ -n "$failure" ]; then
  echo "HANDOFF FAIL:$failure"
  exit 1
fi
