s/if (seen_by - candidates\[i\] < TRIGGER_LIFE && distance < best_distance) begin/if (candidates[i] <= p.lead \&\& p.lead - candidates[i] < TRIGGER_LIFE) begin/
