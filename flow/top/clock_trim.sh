# The top's clock trim, a step of its timing ECO: sourced by flow/common/eco.sh after the routed
# top is extracted, with that script's route and extract functions. Each round of
# flow/top/clock_trim.tcl measures the slices' clock offset on the extraction and either writes
# 0 to eco_reroute.txt or leaves its edits in eco_edit.odb, which are routed and extracted here
# as the next round's trim.odb and trim.spef. The ECO's own sessions start from these.
cp $folder/route.odb $folder/trim.odb
cp $folder/route.spef $folder/trim.spef
rm -f $folder/reports/clock_trim.rpt
trim_round=1
while true; do
    FLOW_TRIM_ROUND=$trim_round $OPENROAD -log $folder/logs/clock_trim_$trim_round.log flow/top/clock_trim.tcl
    if [ "$(cat $folder/eco_reroute.txt)" = 0 ]; then
        break
    fi
    route trim_$trim_round
    mv $folder/eco.odb $folder/trim.odb
    extract trim
    trim_round=$((trim_round + 1))
done
