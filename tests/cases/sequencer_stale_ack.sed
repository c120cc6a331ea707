s/if (power_on & !ack_synced) begin/if (power_on) begin/
