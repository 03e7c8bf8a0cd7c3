# ============================================================================
# common.sh : shared steps of the bad-input cases
# ============================================================================
# Sourced by each case with the good database as its first argument. The
# case works in a build folder of its own under $BUILD/cases.

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
good=$(realpath -m -s --relative-to="$root" "${1:-build/bantry_vsu/6_final.odb}")
good_build=$(realpath -m -s --relative-to="$root" "${BUILD:-build/bantry_vsu}")
cd "$root"

case_name=$(basename "$0" .sh)
export BUILD=$good_build/cases/$case_name
bad=$BUILD/bad.odb
rm -rf "$BUILD"
mkdir -p "$BUILD/reports"

conclude() {
  printf "%s %-18s %s\n" "$1" "$case_name" "$2"
  [[ $1 == PASS ]] && exit 0
  exit 1
}

[[ -f $good ]] || conclude FAIL "good database $good does not exist"

# ----------------------------------------------------------------------------
# Bad database
# ----------------------------------------------------------------------------
# The Tcl on standard input runs on the good database, and whatever it
# changes is written as the bad one.
derive() {
  local script=$BUILD/derive.tcl
  {
    echo "read_db {$good}"
    echo 'set block [ord::get_db_block]'
    cat
    echo "write_db {$bad}"
  } > "$script"
  openroad -exit -no_init -no_splash "$script" > "$BUILD/derive.log" 2>&1 &&
    [[ -f $bad ]] || conclude FAIL "the bad input could not be made, see $BUILD/derive.log"
  grep '^CHANGED ' "$BUILD/derive.log" | sed 's/^CHANGED /    changed: /'
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The good views are linked into the case's own views folder, all but the
# one named, which the case writes itself. The folder is left in $views.
views_but() {
  local name=$1 source=$good_build/views
  [[ -f $source/$name ]] || conclude FAIL "the good views in $source do not exist"
  views=$BUILD/views
  mkdir -p "$views"
  for file in "$source"/*; do
    [[ $(basename "$file") == "$name" ]] || ln -s "$(realpath "$file")" "$views/"
  done
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The check must exit with a failure and report the item as failing. The
# same item on the good database is shown where its report exists, and a
# case whose item fails there too says so, since it then shows only that
# the check can fail.
expect_failure() {
  local status=$1 report=$2 item=$3 good_item=${4:-$3}
  local line good_line note="" good_report=$good_build/reports/$(basename "$report")

  line=$(grep -E "^(PASS|FAIL) +$item " "$report" 2> /dev/null | head -n 1)
  if [[ -f $good_report ]] && grep -qE "^(Database|Input): ${good//./\\.}(,|$)" "$good_report"; then
    good_line=$(grep -E "^(PASS|FAIL) +$good_item " "$good_report" | head -n 1)
    echo "    good: ${good_line:-no $good_item line in $good_report}"
    [[ $good_line == PASS* ]] || note=", but the good database fails it too"
  else
    echo "    good: no report of $good in $good_report"
  fi
  echo "    bad:  ${line:-no $item line in $report}"

  [[ -n $line ]] || conclude FAIL "the check did not report $item on the bad input (status $status)"
  [[ $line == FAIL* ]] || conclude FAIL "the check passed $item on the bad input"
  [[ $status -ne 0 ]] || conclude FAIL "the check failed $item but exited with status 0"
  conclude PASS "the bad input fails $item$note"
}
