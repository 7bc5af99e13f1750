# The top's clock trim, a step of its timing ECO: sourced by flow/common/eco.sh after setup repair
# and the clock's slew repair, with that script's route, extract and clock_slew functions, in
# each pass (FLOW_ECO_PASS). It starts from the ECO's database as it stands (eco.odb and
# eco.spef). Each round first mends the clock's slew on the trim's database, so that the trim's
# own cells leave no clock net over the ECO's clock slew limit, and then flow/top/clock_trim.tcl
# measures the slices' clock offset on the extraction and either writes 0 to eco_reroute.txt,
# with the clock as measured in reports/clock_measured.sig, or leaves its edits in eco_edit.odb,
# which are routed and extracted here as the next round's trim.odb and trim.spef. Hold repair
# starts from these.
cp $folder/eco.odb $folder/trim.odb
cp $folder/eco.spef $folder/trim.spef
if [ "$FLOW_ECO_PASS" = 1 ]; then
    rm -f $folder/reports/clock_trim.rpt
fi
trim_round=1
while true; do
    clock_slew trim trim_${FLOW_ECO_PASS}_$trim_round
    FLOW_TRIM_ROUND=$trim_round $OPENROAD -log $folder/logs/clock_trim_${FLOW_ECO_PASS}_$trim_round.log flow/top/clock_trim.tcl
    if [ "$(cat $folder/eco_reroute.txt)" = 0 ]; then
        break
    fi
    route trim_${FLOW_ECO_PASS}_$trim_round
    mv $folder/eco.odb $folder/trim.odb
    extract trim
    trim_round=$((trim_round + 1))
done
