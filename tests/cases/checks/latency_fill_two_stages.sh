# Two register stages between the phase B result and the fill buffer, so every first fill comes
# two cycles late
file="$1/rtl/llme_match.sv"
sed -i -e "s/+ 2'(fill_take);/+ 2'(fill_take_late);/" \
	-e "s/if (fill_take && (2'(place)/if (fill_take_late \&\& (2'(place)/" \
	-e "s/fill_entry\[place\] <= fill_word;/fill_entry[place] <= fill_word_late;/" "$file"
cat > "$1/stages.sv" <<'END'
  logic [1:0] fill_take_stage;
  logic [127:0] fill_word_stage [2];
  logic fill_take_late;
  logic [127:0] fill_word_late;

  always_ff @(posedge clk) begin
    fill_take_stage <= {fill_take_stage[0], fill_take} & {2{~rst}};
    fill_word_stage[0] <= fill_word;
    fill_word_stage[1] <= fill_word_stage[0];
  end

  assign fill_take_late = fill_take_stage[1];
  assign fill_word_late = fill_word_stage[1];
END
sed -i "/^  assign fill_pop = fill_out & fill_ready;/r $1/stages.sv" "$file"
test "$(grep -c 'fill_take_late\|fill_word_late' "$file")" -eq 7 || exit 1
cat > "$1/expect" <<'END'
check=latency-check-rtl
message="order [0-9]* took 8 cycles to its first fill, over the bound of 7"
END
