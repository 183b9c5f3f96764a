# Turn the match hit output of the timing view into an input
/^    pin("match_hit") {$/,/direction/s/direction : output;/direction : input;/
