#!/bin/bash
# scripts/pin_table.py on a small abstract, which must pass, and on broken copies of it, each of which must fail.
# Usage: tests/pin_table_bad.sh [WORK_DIR]
set -u

cd "$(dirname "$0")/.."
work=$(readlink -m "${1:-build/tests/pin_table}")
rm -rf "$work"
mkdir -p "$work" || { echo "pin_table_bad: cannot create $work"; exit 1; }

# Abstract in the form that flow/views_abstract.tcl writes
cat > "$work/good.lef" <<'EOF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.9 0.72 21.1 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 10.9 100 11.1 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 11.74 100 11.94 ;
    END
  END data[1]
  PIN data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 12.58 100 12.78 ;
    END
  END data[2]
  PIN test
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.38 0 40.58 0.72 ;
    END
  END test
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 2 12.2 48 ;
        RECT  60 2 62.2 48 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  35 2 37.2 48 ;
        RECT  85 2 87.2 48 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END small
END LIBRARY
EOF

failed=0

# broken NAME PERL_EXPRESSION: a copy of the abstract with one edit, which must change the file
broken() {
  perl -0pe "$2" "$work/good.lef" > "$work/$1.lef"
  if cmp -s "$work/good.lef" "$work/$1.lef"; then
    echo "pin_table_bad: the edit for $1 matches nothing"
    failed=1
  fi
}

# expect NAME STATUS PATTERN: runs the generator on NAME.lef, which must exit with STATUS (0 or nonzero) and
# print a line matching PATTERN; a failing run must leave no table behind
expect() {
  python3 scripts/pin_table.py --lef "$work/$1.lef" --out "$work/$1.rst" > "$work/$1.log" 2>&1
  code=$?
  if { [ "$2" = 0 ] && [ $code -ne 0 ]; } || { [ "$2" != 0 ] && [ $code -eq 0 ]; } ||
    ! grep -Eq "$3" "$work/$1.log"; then
    echo "FAIL  $1: exit $code, expected $2 with a line matching '$3', see $work/$1.log"
    failed=1
  elif [ "$2" != 0 ] && [ -e "$work/$1.rst" ]; then
    echo "FAIL  $1: rejected, but $work/$1.rst was written"
    failed=1
  else
    echo "PASS  $1: $(head -n 1 "$work/$1.log")"
  fi
}

# The good abstract, with the east bus grouped
expect good 0 "^pin_table: 5 signal pins in 3 rows"
if ! grep -q '``data\[2:0\]``' "$work/good.rst" 2>/dev/null; then
  echo "FAIL  good: no row for data[2:0] in $work/good.rst"
  failed=1
fi

# A pin whose port has lost its LAYER
broken no_layer 's/(PIN data\[1\]\n(?:.*\n){3})\s*LAYER Metal3 ;\n/$1/'
expect no_layer nonzero "line [0-9]+: RECT before any LAYER"

# A pin without a PORT
broken no_port 's/(PIN test\n(?:.*\n){2})(?:.*\n){4}/$1/'
expect no_port nonzero "pin test has no PORT"

# A LAYER without a RECT
broken empty_layer 's/(LAYER Metal2 ;\n)\s*RECT[^\n]*\n/$1/'
expect empty_layer nonzero "layer Metal2 has no RECT"

# An unparsable line
broken garbage 's/(  CLASS BLOCK ;\n)/$1  PROPERTY hog 1\n/'
expect garbage nonzero "line 11: cannot parse 'PROPERTY hog 1'"

# A RECT with three numbers
broken short_rect 's/RECT  40.38 0 40.58 0.72 ;/RECT  40.38 0 40.58 ;/'
expect short_rect nonzero "cannot parse 'RECT  40.38 0 40.58 ;'"

# A pin off the edge
broken inside 's/RECT  0 20.9 0.72 21.1 ;/RECT  5 20.9 5.72 21.1 ;/'
expect inside nonzero "pin clk .* is on no edge"

# Two pins on one place
broken overlap 's/RECT  99.28 11.74 100 11.94 ;/RECT  99.28 10.9 100 11.1 ;/'
expect overlap nonzero "pins data\[0\] and data\[1\] overlap"

# No supply pins
broken no_supply 's/  PIN VSS\n.*?  END VDD\n//s'
expect no_supply nonzero "no POWER or GROUND pin"

# A file cut short
head -n 40 "$work/good.lef" > "$work/truncated.lef"
expect truncated nonzero "the file ends inside a statement"

# A file that is not there
expect missing nonzero "pin_table: FAIL, .*missing.lef"

[ $failed -eq 0 ] && echo "PIN TABLE BAD PASS: the good abstract passed and every broken copy was rejected"
exit $failed
