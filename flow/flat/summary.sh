#!/usr/bin/env bash
# Table of the flat timing reports, failing on any run that is missing, broken or negative
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${FLAT_OUT:-build/flat}
limit=${FLAT_TIMEOUT:-1200}
corners=(SS FF TT)
modes=(func shift)

# Results
sections=("Slack summary (ns)" "Worst setup paths" "Worst hold paths" "Parasitic annotation"
          "Unclocked registers" "Partition input pins" "Worst setup paths into the partitions"
          "Worst hold paths into the partitions" "Partition output pins"
          "Worst setup paths out of the partitions" "Worst hold paths out of the partitions"
          "Macro input pins" "Worst setup path into a macro input pin" "Worst hold path into a macro input pin"
          "Summary")
slacks=(setup_ws setup_tns hold_ws hold_tns setup_into hold_into setup_out_of hold_out_of)
counts=(unannotated partial spef_warnings unclocked partitions seconds)
number='^-?[0-9]+(\.[0-9]+)?$'

table=$out/summary.txt
format="%-9s %9s %10s %9s %10s %9s %9s %9s %9s %6s %6s %5s  %s\n"
top_spef=${TOP_SPEF:-build/sau_top/6_final.spef}
head_spef=${HEAD_SPEF:-build/sau_head/views/sau_head_%s.spef}
sdc_files=${FLAT_SDC:-constraints/sau_top_%s.sdc}
{
    echo "Flat timing of sau_top, slack and TNS in ns"
    echo "top netlist ${TOP_NETLIST:-build/sau_top/6_final.v}, parasitics ${top_spef//%s/CORNER}"
    echo "partition netlist ${HEAD_NETLIST:-build/sau_head/views/sau_head.v}, parasitics ${head_spef//%s/CORNER}"
    echo "constraints ${sdc_files//%s/MODE}"
    echo
    printf "$format" run setup_ws setup_tns hold_ws hold_tns setup_in hold_in setup_out hold_out \
        unann unclk time result
} > $table

failures=0
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        name=${mode}_$corner
        report=$out/$name.rpt
        problems=()
        declare -A value=()
        summarized=0

        status=$(cat $out/$name.status 2>/dev/null || echo missing)
        if [ "$status" = 124 ]; then
            problems+=("timed out after $limit s")
        elif [ "$status" != 0 ]; then
            problems+=("exit $status: $(grep -m1 -E '^Error' $out/$name.log 2>/dev/null || echo 'no error message')")
        fi

        if [ ! -s "$report" ]; then
            problems+=("no report")
        else
            for section in "${sections[@]}"; do
                grep -qxF "== $section ==" "$report" || problems+=("no section '$section'")
            done
            # A report timed under other constraints fails, so that B0's table
            # never passes on reports made without B0's margins.
            expected=$(echo ${sdc_files//%s/$mode} | sed 's/ /, /g')
            grep -qxF "constraints    $expected" "$report" || problems+=("constraints other than $expected")
            line=$(sed -n '/^== Summary ==$/{n;p}' "$report")
            read -r tag pairs <<< "$line"
            if [ "$tag" = FLAT ]; then
                summarized=1
            else
                problems+=("no summary line")
            fi
            for pair in $pairs; do
                value[${pair%%=*}]=${pair#*=}
            done
        fi
        if [ $summarized = 1 ]; then
            [ "${value[mode]:-}" = "$mode" ] && [ "${value[corner]:-}" = "$corner" ] \
                || problems+=("summary is for ${value[mode]:-?} ${value[corner]:-?}")
            [ "${value[trial]:-}" = 0 ] || problems+=("summary is not from a full run")
            for key in "${slacks[@]}"; do
                if [[ ! "${value[$key]:-}" =~ $number ]]; then
                    problems+=("$key unreadable: '${value[$key]:-}'")
                elif [[ "${value[$key]}" == -* ]]; then
                    problems+=("$key ${value[$key]} ns")
                fi
            done
            for key in "${counts[@]}"; do
                [[ "${value[$key]:-}" =~ ^[0-9]+$ ]] || problems+=("$key unreadable: '${value[$key]:-}'")
            done
            [ "${value[unannotated]:-1}" = 0 ] || problems+=("${value[unannotated]:-?} loaded nets without parasitics")
            [ "${value[partial]:-1}" = 0 ] || problems+=("${value[partial]:-?} nets partly without parasitics")
            [ "${value[spef_warnings]:-1}" = 0 ] || problems+=("${value[spef_warnings]:-?} SPEF warnings")
            [ "${value[unclocked]:-1}" = 0 ] || problems+=("${value[unclocked]:-?} unclocked registers")
            [ "${value[partitions]:-0}" != 0 ] || problems+=("no partitions linked")
        fi

        if [ ${#problems[@]} -eq 0 ]; then
            result=PASS
        else
            result="FAIL: ${problems[0]}"
            for problem in "${problems[@]:1}"; do
                result+="; $problem"
            done
            failures=$((failures + 1))
        fi
        printf "$format" "$name" "${value[setup_ws]:--}" "${value[setup_tns]:--}" "${value[hold_ws]:--}" \
            "${value[hold_tns]:--}" "${value[setup_into]:--}" "${value[hold_into]:--}" \
            "${value[setup_out_of]:--}" "${value[hold_out_of]:--}" "${value[unannotated]:--}" \
            "${value[unclocked]:--}" "${value[seconds]:--}" "$result" >> $table
        unset value
    done
done

cat $table
if [ $failures -ne 0 ]; then
    echo "FLAT TIMING FAIL: $failures of $(( ${#corners[@]} * ${#modes[@]} )) runs"
    exit 1
fi
echo "FLAT TIMING PASS"
